set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
interp recursionlimit {} 20000

# module of every cell
# The flat netlist keeps a module's name only on its registers, so a cell without one takes the
# modules of the registers, macros and ports that its output cone reaches. The top's own
# registers go by their own names (ser_data).
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^_[0-9]+_$} $name]} {
    set label ""
  } elseif {[string first . $name] > 0} {
    set label [lindex [split $name .] 0]
  } elseif {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set label fixed
  } else {
    regsub {[\\\[$].*$} $name "" label
  }
  dict set cells $name $label
}

# a pin proxy of a turned macro belongs to the macro's module
foreach entry $proxies {
  lassign $entry proxy pin
  dict set cells [$proxy getName] [dict get $cells [[$pin getInst] getName]]
}

proc cone_modules {inst} {
  global cells cone
  set name [$inst getName]
  if {[info exists cone($name)]} {
    return $cone($name)
  }
  set cone($name) {}
  set labels {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend labels port
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set target [$load getInst]
      set label [dict get $cells [$target getName]]
      if {$label eq ""} {
        lappend labels {*}[cone_modules $target]
      } else {
        lappend labels $label
      }
    }
  }
  set cone($name) [lsort -unique $labels]
  return $cone($name)
}
