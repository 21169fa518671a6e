# Synthesis of afc_top with the design as read in word cells

lassign $argv design_json out_dir threads

# Name the words file for the build script, and fix each unknown value of the
# text, as the words file needs
set words_file $out_dir/words.v
read_rtl -undefined fixed

source [file join [file dirname [info script]] synth.tcl]
