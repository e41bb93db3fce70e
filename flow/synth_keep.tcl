# Every flop of the RTL is kept, so that synthesis merges none of them. Sign-off's rtl check
# pairs a merged flop of this hierarchical netlist with its RTL copies in one unit, but not in
# the whole block, where every register after an unpaired one then stays unproved
# (runs/rtl_check.rst). Keep does not stop a flop with a constant next state from being tied
# off, which flow/synth.tcl prevents with -keepdc.
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} \
  {t:$aldff} {t:$aldffe} {t:$dffsr} {t:$dffsre}
