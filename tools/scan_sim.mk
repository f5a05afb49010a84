# ============================================================================
# scan_sim.mk : simulator command of the gate-level scan check
# ============================================================================

# Gate-level runs start from X with the kit's cell models and no specify
# blocks, so that the shift is checked in zero delay.
# $(1): top module of the bench
SCAN_SIM = $(SIM) --top $(1) --seed 1 -nospecify
