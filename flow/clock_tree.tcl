# ============================================================================
# clock_tree.tcl : memory clock pins against their registers
# ============================================================================

# A memory clock pin may lead its registers by up to 0.3 ns, which helps the
# 7.44 ns read and the input hold, but never lag them. The pins hang one
# level above the leaf gates of the structure, so they lead by about a leaf
# stage; where the balancing chains left one late, it moves up one level, to
# the input of the cell that drives it, and where one leads by more than
# memory_lead_max, a delay cell goes in front of it.

set memory_lead_min 0.05
set memory_lead_aim 0.15
set memory_lead_max 0.30

proc memory_registers_mean {inst} {
  set arrivals {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![[$other_inst getMaster] isSequential]} {
        continue
      }
      if {[$other_inst findITerm CLK] ne "NULL"} {
        lappend arrivals [get_property [get_pins [$other_inst getName]/CLK] arrival_max_rise]
      }
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}

set moved 0
set delayed 0
foreach round {1 2 3} {
  estimate_parasitics -placement
  set changes {}
  foreach inst $memories {
    set mean [memory_registers_mean $inst]
    if {$mean eq ""} {
      continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    puts [format "memory clock %s, round %d: pin %.3f ns, registers %.3f ns" [$inst getName] $round $arrival $mean]
    lappend changes $inst $clock_pin [expr {$mean - $arrival}]
  }

  foreach {inst clock_pin lead} $changes {
    set net [$clock_pin getNet]
    if {$lead < $memory_lead_min} {
      # Late or level: one level up; a cell left without a load goes
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set driver_inst [$driver getInst]
          set upper [[$driver_inst findITerm A] getNet]
          $clock_pin disconnect
          $clock_pin connect $upper
          incr moved
          if {[llength [$net getITerms]] == 1} {
            $driver_inst setDoNotTouch 0
            odb::dbInst_destroy $driver_inst
            odb::dbNet_destroy $net
          }
        }
      }
    } elseif {$lead > $memory_lead_max} {
      # Far ahead: a delay cell in front of the pin
      set cell [expr {$lead - $memory_lead_aim > 0.26 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
      set name "clock_pad_[string map {. _} [$inst getName]]_$round"
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      lassign [$clock_pin getAvgXY] found pin_x pin_y
      $pad setLocation $pin_x $pin_y
      $pad setPlacementStatus PLACED
      set pad_net [odb::dbNet_create $block ${name}_out]
      $pad_net setSigType CLOCK
      $clock_pin disconnect
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $pad_net
      $clock_pin connect $pad_net
      $pad setDoNotTouch 1
      incr delayed
    }
  }
}
estimate_parasitics -placement
puts "memory clock pins moved up one level: $moved, given a delay cell: $delayed"
