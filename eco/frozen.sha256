cd5b0df02d2b4bc67f4fefa941301421cfb8c58f746026561cdee6d062a95037  build/hb_part/final.def
5f04c82d2cda05a2fed4733325d39f258d4ee0001e660e519ba69b542ba0477c  build/hb_top/final.def
