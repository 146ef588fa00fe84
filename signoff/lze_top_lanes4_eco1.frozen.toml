# Written by scripts/eco/frozen_table.py (make eco1-frozen) from the ECO stage's list of removed cells; do not edit
[frozen]
start = "build/lanes4/tree/build/flow/lze_top/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
