# Placeholder until the ECO writes it
[frozen]
start = "build/hb_top/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
