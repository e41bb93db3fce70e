# BROKEN WIRE PATHS
# kmc_broken_wire_nets returns the signal and clock nets whose database wire holds a path of
# a single point that neither a via nor a patch follows: a segment whose second end is gone.
# q3p's routed database (drt_stepped.odb, written by the detailed router) held two such paths,
# each the M6 segment of a clock trunk net under the trunk rule (clknet_4_5_0_clk_regs at
# 76.38, 259.344 um and clknet_1_1_3_clk at 318.06, 221.2 um), and they are exactly the two
# nets that sign-off's lvs found open, although the router called every net routed
# (runs/closure_q3.rst). flow/eco.tcl routes such nets again; make wire-check fails on any.
#
# Wire decoder operations, from odb's dbWireDecoder.
set ::kmc_wire_ops {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM
  RULE END_DECODE}

proc kmc_broken_wire_paths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  if {![info exists ::kmc_wire_decoder]} {
    set ::kmc_wire_decoder [odb::dbWireDecoder]
  }
  set decoder $::kmc_wire_decoder
  $decoder begin $wire
  set broken {}
  set points -1
  set joined 0
  set start ""
  while {1} {
    set op [lindex $::kmc_wire_ops [$decoder next]]
    if {$op in {PATH JUNCTION SHORT END_DECODE}} {
      if {$points == 1 && !$joined} {
        lappend broken $start
      }
      if {$op eq "END_DECODE"} break
      # A junction starts at a point already on the wire.
      set points [expr {$op eq "JUNCTION" ? 1 : 0}]
      set joined 0
      set start [[$decoder getLayer] getName]
      continue
    }
    switch -- $op {
      POINT - POINT_EXT {
        incr points
        if {$points == 1} {
          lappend start {*}[$decoder getPoint]
        }
      }
      VIA - TECH_VIA - RECT {
        set joined 1
      }
      VWIRE {
        error "wire of [$net getName] holds a virtual wire, which this reader does not follow"
      }
    }
  }
  return $broken
}

proc kmc_broken_wire_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set paths [kmc_broken_wire_paths $net]
    if {[llength $paths]} {
      lappend nets [list $net $paths]
    }
  }
  return $nets
}
