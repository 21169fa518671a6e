# Synthesis of afc_top by unit

lassign $argv design_json out_dir threads lanes kept

# Set the lane count for every file that the build script reads
read_rtl -parameter LANES=$lanes

# Keep every instance as a module of its own. Logic is still optimized
# across the borders, so the count stays within about 1% of the flat build.
if {$kept} {
    set_keep_hierarchy -all -across
}

# Run the build's own synthesis script on these settings
source [file join [file dirname [info script]] synth.tcl]

# Write one flat netlist whose cell names begin with their unit's path
write_netlist -flat -paths $out_dir/units.v
