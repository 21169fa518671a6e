# Timing libraries and wire parasitics

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}

source $::env(PLATFORM_DIR)/setRC.tcl
