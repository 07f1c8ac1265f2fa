# ============================================================================
# tmu_slice.views.sdc
# Slice constraints for writing timing views
# ============================================================================

set slice_timing_views 1
source [file join [file dirname [info script]] tmu_slice.func.sdc]
unset slice_timing_views
