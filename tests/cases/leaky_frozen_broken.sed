# Moves the first 512x64 macro one site east and drops the first Metal5
# strap of the supply nets.
0,/RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( \([0-9]*\)0 /s//RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( \14 /
0,/^      NEW Metal5 2200 + SHAPE STRIPE /{/^      NEW Metal5 2200 + SHAPE STRIPE /d}
