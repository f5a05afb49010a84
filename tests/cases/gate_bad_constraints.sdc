# ============================================================================
# gate_bad_constraints.sdc : planted constraint faults for the placed gate
# ============================================================================

# An exception whose pin matches nothing
set_false_path -to [get_pins no_such_cell/D]

# Outputs left without a budget
unset_output_delay -clock [get_clocks clk] [all_outputs]
