# ============================================================================
# iotlb_top_views.sdc : top constraints for writing its timing views
# ============================================================================

# The same constraints without set_driving_cell. A driver on the clock port
# would be counted into every arc of the view, and the chip level would then
# read the top's hold better than flat timing gives.
set sdc_without_drivers 1

# The top constraints set their drivers whatever this variable holds, so the
# command is made a no-op while they are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] iotlb_top.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
