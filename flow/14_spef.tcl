# =============================================================================
# 14_spef.tcl: parasitics of the leakage-recovered database
# =============================================================================

source flow/common.tcl

# Opened as the routing stages open theirs, because extraction takes the via
# resistances from that set-up
open_stage 13_leakage

# Nothing is written back, since extraction drops the router's patches from
# the database in memory
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/13_leakage.spef
puts "parasitics written: $build/13_leakage.spef"
