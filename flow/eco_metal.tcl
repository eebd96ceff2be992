source [file dirname [info script]]/lib.tcl
load_design $::env(ECO_START_ODB)
set block [ord::get_db_block]

# EDIT LIST

# Lines are "net NAME", "connect CELL PIN NET", "disconnect CELL PIN" and
# "reroute NET", from the edit lists named in ECO_EDITS, split at spaces so
# that names keep their brackets. A net left with no pin is removed. Cells keep their places and sizes: only
# connections change.
set edits {}
foreach path $::env(ECO_EDITS) {
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend edits $line
    }
  }
  close $file
}
if {[llength $edits] == 0} {
  error "the edit lists hold no edit"
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the base"
  }
  return $net
}

# EDITS

# A net that only gains pins keeps its wiring and gets a branch to each new
# pin; a net that loses a pin, a net named for rerouting and each new net
# are routed anew.
set kind_of [dict create]
set gains {}
foreach edit $edits {
  lassign [split $edit " "] kind name
  switch $kind {
    net {
      odb::dbNet_create $block $name
      dict set kind_of $name new
    }
    reroute {
      find_net $name
      dict set kind_of $name reroute
    }
  }
}
foreach edit $edits {
  lassign [split $edit " "] kind cell pin net
  switch $kind {
    net - reroute {}
    disconnect {
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "no pin $pin on $cell"
      }
      set iterm [$inst findITerm $pin]
      set previous [$iterm getNet]
      $inst setDoNotTouch 0
      $previous setDoNotTouch 0
      $iterm disconnect
      puts "ECO $cell/$pin from [$previous getName] to none"
      if {[llength [$previous getITerms]] == 0 && [llength [$previous getBTerms]] == 0} {
        dict unset kind_of [$previous getName]
        odb::dbNet_destroy $previous
      } elseif {![dict exists $kind_of [$previous getName]] || [dict get $kind_of [$previous getName]] eq "gain"} {
        dict set kind_of [$previous getName] reroute
      }
    }
    connect {
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        error "no cell $cell in the base"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "no pin $pin on $cell"
      }
      set target [find_net $net]
      $inst setDoNotTouch 0
      set previous [$iterm getNet]
      if {$previous ne "NULL"} {
        $previous setDoNotTouch 0
        if {![dict exists $kind_of [$previous getName]] || [dict get $kind_of [$previous getName]] eq "gain"} {
          dict set kind_of [$previous getName] reroute
        }
        $iterm disconnect
      }
      $target setDoNotTouch 0
      $iterm connect $target
      if {![dict exists $kind_of [$target getName]]} {
        dict set kind_of [$target getName] gain
      }
      lappend gains [list [$target getName] $cell $pin]
      puts "ECO $cell/$pin from [expr {$previous eq "NULL" ? "none" : [$previous getName]}] to [$target getName]"
    }
    default {
      error "edit not read: $edit"
    }
  }
}

set list [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $kind_of]] {
  puts $list "$name [dict get $kind_of $name]"
}
close $list
set list [open $::env(RESULTS_DIR)/eco_gains.txt w]
foreach gain $gains {
  if {[dict get $kind_of [lindex $gain 0]] eq "gain"} {
    puts $list [join $gain " "]
  }
}
close $list
puts "ECO [dict size $kind_of] nets changed"

write_def $::env(RESULTS_DIR)/5_eco_edits.def
puts [format "STAGE 5_eco_edits %.1f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
