# Placeholder until the ECO writes it
[frozen]
start = "build/hb_part/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
