# Timing views of both corners

# Name the corners, and the functional mode before its constraints are read,
# so that the shift mode can join it later
define_corners slow fast
set_mode func

# Read the slow and fast views of the cells and macros. The macros' fast
# views are characterized at -55 C, the kit's nearest to the fast corner.
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Wire parasitics, with estimates that follow the extraction rules
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)
