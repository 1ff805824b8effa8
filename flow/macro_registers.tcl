# ============================================================================
# macro_registers.tcl : memory port registers beside their pins
# ============================================================================

# Clock to A_DOUT is 7.44 ns at the slow corner, so a read register more than
# a few tens of microns from its pin misses the cycle. Timing-driven global
# placement may have put a buffer between a memory pin and its register;
# such buffers are removed first. Every flop then joined to a memory signal
# pin by a net of its own is moved onto that pin, and detailed placement puts
# it in the nearest free site.
set block [ord::get_db_block]

proc single_partner {net inst} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other getInst] ne $inst} {
      return $other
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# buffers between memory pins and their registers
set buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set current $inst
    set other [single_partner [$iterm getNet] $inst]
    while {$other ne "NULL" && [is_buffer [$other getInst]]} {
      set buffer [$other getInst]
      lappend buffers [$buffer getName]
      set next NULL
      foreach pin [$buffer getITerms] {
        if {$pin ne $other && [$pin getSigType] eq "SIGNAL"} {
          set next [$pin getNet]
        }
      }
      set other [single_partner $next $buffer]
    }
  }
}
set buffers [lsort -unique $buffers]
puts "buffers removed between memory pins and registers: [llength $buffers]"
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# registers onto their pins
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set other [single_partner [$iterm getNet] $inst]
    if {$other eq "NULL" || ![[[$other getInst] getMaster] isSequential]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      [$other getInst] setLocation $x $y
      incr moved
    }
  }
}
puts "memory port registers moved to their pins: $moved"
