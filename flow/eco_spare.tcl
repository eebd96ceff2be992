source [file dirname [info script]]/lib.tcl
load_design $::env(ECO_START_ODB)
set block [ord::get_db_block]

# EDIT LIST

# Lines are "pins CELL/PIN ...", "net NAME", "connect CELL PIN NET" and
# "spare CELL TYPE DISTANCE".
set edits {}
set file [open $::env(ECO_EDITS)]
while {[gets $file line] >= 0} {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend edits $line
  }
}
close $file

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name ${name}_net] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the base"
}

# The pins line lists the reset pins that the change moves. In the base
# they must be exactly the loads of the tap net, whose buffer the hook drives.
set pins {}
foreach edit $edits {
  if {[lindex $edit 0] eq "pins"} {
    set pins [lsort [lrange $edit 1 end]]
  }
}
if {$pins eq ""} {
  error "the edit list names no reset pins"
}
lassign [split [lindex $pins 0] /] cell pin
set tap [[[$block findInst $cell] findITerm $pin] getNet]
set loads {}
foreach iterm [$tap getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set tap_buffer [[net_driver $tap] getInst]
set hook [[net_driver [[$tap_buffer findITerm A] getNet]] getInst]
if {[lsort $loads] ne $pins || [$hook getName] ne "eco_hook"} {
  error "the base's tap net [$tap getName] does not carry exactly the moved pins from eco_hook"
}

# EDITS

# Cells keep their places and sizes: only connections change. A spare's
# input leaves its tie, and the hook's A inputs leave theirs. A net that
# only gains pins keeps its wiring and gets a branch to each new pin; a net
# that loses a pin, and each new net, is routed anew.
set kind_of [dict create]
set gains {}
foreach edit $edits {
  lassign $edit kind cell
  if {$kind eq "net"} {
    odb::dbNet_create $block $cell
    dict set kind_of $cell new
  }
}
set spares_used 0
foreach edit $edits {
  lassign $edit kind cell pin net
  switch $kind {
    pins - net {}
    connect {
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        error "no cell $cell in the base"
      }
      set iterm [$inst findITerm $pin]
      set target [find_net $net]
      $inst setDoNotTouch 0
      set previous [$iterm getNet]
      if {$previous ne "NULL"} {
        $previous setDoNotTouch 0
        if {[dict get [dict merge [dict create [$previous getName] gain] $kind_of] [$previous getName]] ne "new"} {
          dict set kind_of [$previous getName] reroute
        }
        $iterm disconnect
      }
      $target setDoNotTouch 0
      $iterm connect $target
      if {![dict exists $kind_of [$target getName]]} {
        dict set kind_of [$target getName] gain
      }
      if {[dict get $kind_of [$target getName]] eq "gain"} {
        lappend gains [list [$target getName] $cell $pin]
      }
    }
    spare {
      puts "ECO spare $cell as $pin, $net um from the hook"
      incr spares_used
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
puts "ECO $spares_used spare cells used, [dict size $kind_of] nets changed, tap net [$tap getName]"

write_def $::env(RESULTS_DIR)/5_eco_edits.def
puts [format "STAGE 5_eco_edits %.1f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
