# supply pins of placed cells that are on no net
# global_connect ties pins only by the rules held in the database; a
# database read from DEF holds none, and its new cells' supply pins stay
# open without a word. The ECO stops on any such pin.
proc open_supply_pins {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}

proc require_supply_pins {block stage} {
  set open [open_supply_pins $block]
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins on no net, such as [join [lrange $open 0 2] {, }]"
  }
  puts "$stage: every supply pin is on its net"
}
