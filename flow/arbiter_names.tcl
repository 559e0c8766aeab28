# Bank arbiter names

set arbiter_prefix u_bank_arbiter.

# Give the bank arbiter's prefix to every buffer, inverter or delay cell that placement, the
# tree, routing or repair put inside the arbiter, so that revision B's ECO and its frozen
# exceptions find the whole arbiter by its prefix. Such a cell has one input and one output,
# touches no clock net, takes its input from an arbiter cell and drives arbiter cells only.
# Arbiter cells are those with the prefix and, for chains of repair cells, the other cells
# that qualify. Cells without the prefix are first taken as qualifying and dropped until none
# breaks the rule, so a chain qualifies only when both of its ends are in the arbiter.
proc name_arbiter_repair_cells {block} {
  set prefix $::arbiter_prefix
  set chosen {}
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set inputs {}
    set outputs {}
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
        set clock 1
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {$clock || [llength $inputs] != 1 || [llength $outputs] != 1} continue
    set input_net [[lindex $inputs 0] getNet]
    set output_net [[lindex $outputs 0] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} continue
    foreach iterm [$output_net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    dict set chosen [$inst getName] [list $inst $input_net $output_net]
  }

  # drop the cells that reach outside the arbiter, until every one left qualifies
  set dropped 1
  while {$dropped} {
    set dropped 0
    dict for {name record} $chosen {
      lassign $record inst input_net output_net
      set inside [expr {[llength [$output_net getBTerms]] == 0 && [llength [$input_net getBTerms]] == 0}]
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && ![arbiter_member [$iterm getInst] $chosen]} {
          set inside 0
        }
      }
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal] && ![arbiter_member [$iterm getInst] $chosen]} {
          set inside 0
        }
      }
      if {!$inside} {
        dict unset chosen $name
        set dropped 1
      }
    }
  }

  # rename what is left
  dict for {name record} $chosen {
    if {![[lindex $record 0] rename $prefix$name]} {
      error "arbiter_names: $name cannot take the name $prefix$name, which another cell has"
    }
  }
  puts "arbiter_names: [dict size $chosen] repair cells inside the arbiter renamed with $prefix"
  return [dict size $chosen]
}

proc arbiter_member {inst chosen} {
  set name [$inst getName]
  return [expr {[string match $::arbiter_prefix* $name] || [dict exists $chosen $name]}]
}
