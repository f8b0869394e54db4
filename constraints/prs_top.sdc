# The layout flow times functional mode with the test pins left free, so that
# the reset bypass, the chains and the scan_en tree get repaired too.
# Sign-off's modes hold them by case analysis.
set ::scan_free 1
source [file join [file dirname [info script]] prs_top_func.sdc]
