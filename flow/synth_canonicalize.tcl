# ----------------------------------------------------------------------------
# synth_canonicalize.tcl: map registers to library flops before synthesis
# ----------------------------------------------------------------------------

# The stock memory pass merges the write ports of a register array and widens
# it into one word (issue_offset[0] of 54 bits), so the flops lose their
# element index. Mapping each array without widening keeps RTL names such as
# issue_offset[3][2], which the sign-off rtl check pairs by name.
yosys proc
yosys memory -nowiden

# Coarse clean-up
# Registers carry keep only while opt runs, so that opt_merge leaves equal
# registers apart. With -keepdc, opt_dff does not fold a register with an
# unknown power-up value into a constant.
set register_types {
    t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe
    t:$aldff t:$aldffe t:$dffsr t:$dffsre
}
yosys select -set registers {*}$register_types
yosys setattr -set keep 1 @registers
yosys opt -keepdc
yosys select -set registers {*}$register_types
yosys setattr -unset keep @registers
yosys select -clear

# Flop mapping
# Library flops are out of reach of the generic passes in synth, which would
# otherwise merge equal registers (row_current with next_target[1]) and fold
# constant ones (next_target[1][7]). The rtl check starts the RTL from free
# register states, so it can pair neither with the RTL.
set liberty_args {}
foreach lib $::env(LIB_FILES) {
    lappend liberty_args -liberty $lib
}
foreach cell $::env(DONT_USE_CELLS) {
    lappend liberty_args -dont_use $cell
}
yosys simplemap {*}$register_types
yosys rename -wire {t:$_*DFF*}
yosys dfflibmap {*}$liberty_args
