# Synthesis

# Run the flow's stock script with one step added. Before the flip-flops are
# mapped, nets are split into bits and each flip-flop is named after the bit
# it drives, so that the final netlist keeps the RTL's register names for the
# rtl check.
set stock [file join $::env(SCRIPTS_DIR) synth.tcl]
set handle [open $stock]
set text [read $handle]
close $handle

# Insert ahead of the flip-flop mapping, and stop if the stock script no
# longer has that step rather than synthesise without the names
set marker "# Technology mapping of flip-flops"
if {[string first $marker $text] < 0} {
  error "flow/synth.tcl: '$marker' not found in $stock"
}
set step "splitnets\nyosys rename -wire t:*DFF*\n"
set text [string map [list $marker "$step$marker"] $text]

# Map the RTL's arrays to flip-flops ahead of the stock script's coarse
# steps, word by word in their own shape. The stock 'memory' pass merges
# the registers that read an array into its read ports and widens arrays
# that are written all at once into fewer, wider words, so that the
# 32 x 16 bits of u_miss_queue.chain_waits_on came out as 2 x 256 bits
# named chain_waits_on[0][0] to [1][255]: those names then meet the RTL's
# chain_waits_on[1][0] to [1][15] as other registers in the rtl check.
set marker "if { !\$::env(SYNTH_HIERARCHICAL) } {"
if {[string first $marker $text] < 0} {
  error "flow/synth.tcl: '$marker' not found in $stock"
}
set step "yosys proc\nmemory_collect\nmemory_map\nopt_clean\n"

# Keep the miss queue's release_channel flip-flops, the copy of the release
# grant that the RTL holds beside release_reading so that the flops that
# drive the egresses can sit near them: with the same next state and reset,
# opt_merge folds them into release_reading, which carries keep in the RTL.
# The front end names the flip-flop cell after the register.
append step {select -assert-count 1 c:\$driver\$release_channel t:\$dff %i} "\n"
append step {setattr -set keep 1 c:\$driver\$release_channel t:\$dff %i} "\n"
set text [string map [list $marker "$step$marker"] $text]

puts "flow/synth.tcl: running $stock with the arrays mapped to flip-flops in their own shape first, and 'splitnets; rename -wire t:*DFF*' before dfflibmap"
eval $text
