# The 1.125 GHz speed grade (Plan, Release 1.3): the same constraints as
# release 1.2's, beside the grade's functional mode, which the flow and the
# views read from this folder.

# The layout flow times functional mode with the test pins left free, so that
# the chains and the scan_en tree get hold repair too. Sign-off's modes hold
# them by case analysis.
set ::scan_free 1
source [file join [file dirname [info script]] prs_engine_func.sdc]
