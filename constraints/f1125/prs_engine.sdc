# The layout flow times functional mode with the test pins left free, so that
# the chains and the scan_en tree get hold repair too. Sign-off's modes hold
# them by case analysis.
set ::scan_free 1
source [file join [file dirname [info script]] prs_engine_func.sdc]
