# ============================================================================
# iotlb_slice_views.sdc : slice constraints for writing its timing views
# ============================================================================

# The same constraints without set_driving_cell. A driver on the clock port
# would be counted into every arc of the view, and the top would then read
# hold from the slice about 25 ps better than flat timing gives.
set sdc_without_drivers 1
source [file join [file dirname [info script]] iotlb_slice.sdc]
