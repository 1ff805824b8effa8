# ============================================================================
# clock_tree.tcl : memory clock pins on the built tree
# ============================================================================

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# A memory clock pin may lead its registers by up to 0.3 ns, which helps the
# 7.44 ns read and the input hold, but never lag them. A lagging pin moves up
# one level of the tree, to the input of the buffer that drives it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set moved 0
set unloaded {}
set strengthened 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]

  set register_arrivals {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $iterm eq $clock_pin} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![[$other_inst getMaster] isSequential]} {
        continue
      }
      if {[$other_inst findITerm CLK] ne "NULL"} {
        lappend register_arrivals [get_property [get_pins [$other_inst getName]/CLK] arrival_max_rise]
      }
    }
  }
  if {[llength $register_arrivals] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]
  set macro_pin [get_pins [$inst getName]/A_CLK]
  set arrival [get_property $macro_pin arrival_max_rise]

  set buffer NULL
  foreach driver [[$clock_pin getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
    }
  }
  if {$arrival > $mean && $buffer ne "NULL" && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    set upper [[$buffer findITerm A] getNet]
    set lower [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr moved

    # The upper net is a trunk net, and a far memory clock pin on it took a
    # 0.52 ns slew behind a buf_4; its driver is made the strongest buffer
    foreach driver [$upper getITerms] {
      if {[$driver isOutputSignal]} {
        set upper_buffer [$driver getInst]
        if {[string match sg13g2_buf_* [[$upper_buffer getMaster] getName]]} {
          $upper_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
          incr strengthened
        }
      }
    }

    # Behind clock gates a leaf buffer can have clocked the memory alone;
    # left without a load it would stay as a dangling clock net
    if {[llength [$lower getITerms]] == 1} {
      lappend unloaded $buffer $lower
    }
  }
  puts [format "memory clock %s: pin %.3f ns, registers %.3f ns (%d)" \
    [$inst getName] $arrival $mean [llength $register_arrivals]]
}
foreach {buffer net} $unloaded {
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
puts "memory clock pins moved up one level: $moved, leaf buffers left without a load removed: [expr {[llength $unloaded] / 2}], upper drivers made sg13g2_buf_16: $strengthened"
