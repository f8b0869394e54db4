# The router's tree builder trades skew for slack unless it is given a bound;
# the flow's clock tree stages pass their bound through this procedure, which
# OpenROAD runs do without.
proc cts_skew_args {skew_ps} {
  return [list -max_skew $skew_ps]
}
