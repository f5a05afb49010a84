# ============================================================================
# iotlb_slice_layout.sdc : layout's own targets beyond the slice budgets
# ============================================================================

# fab_rsp_ready enables the response skid's 256 data registers. At the top
# it passes an input buffer and up to two hold cells (about 90 ps at SS), and
# the slice's registers are clocked about 70 ps ahead of the top's mean
# arrival that its 320 ps budget counts from. The layout therefore aims at
# 500 ps for this input; the budget in iotlb_slice.sdc stays the sign-off's.
set_input_delay {*}$core -max 500 [get_ports fab_rsp_ready]
