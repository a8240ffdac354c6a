foreach name {ODB_FILE CELL_LIB SRAM_LIB SPEF SDC MODE CORNER ARRIVALS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB_FILE)
read_spef $::env(SPEF)

# SIGN-OFF CONSTRAINTS
# Read as sign-off reads them, with the mode's own branch of every setting and the reference
# registers taken from the built tree.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set sdc_file [open $::env(SDC)]
set sdc_text [read $sdc_file]
close $sdc_file

# REFERENCE ARRIVALS
# Each port budget counts from the clock arrival at the register that at_mean_arrival picked
# in this session, late for -max and early for -min, at outputs as well as inputs, as the timer
# of sign-off takes them.
set references {}
foreach {match variable clock} [regexp -all -inline {set (\w+) \[at_mean_arrival (\w+)\]} $sdc_text] {
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$variable has no reference pin, so the clock tree is not in the layout"
  }
  set pin [lindex $words $at+1]
  dict set references $variable [list $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
if {![dict size $references]} {
  error "$::env(SDC) sets no port budget against a mean arrival"
}

set spef [file tail $::env(SPEF)]
set out [open $::env(ARRIVALS) w]
dict for {variable reference} $references {
  lassign $reference clock pin early late
  puts $out [list $clock $::env(CORNER) $spef $pin $early $late]
}
close $out

# The fast session stops here. The slow one writes the SDC, with the early arrivals of the fast one.
if {![info exists ::env(OUT)]} {
  exit
}
if {![info exists ::env(HOLD_ARRIVALS)]} {
  error "HOLD_ARRIVALS is not set"
}
set hold {}
set hold_file [open $::env(HOLD_ARRIVALS)]
while {[gets $hold_file line] >= 0} {
  lassign $line clock hold_corner hold_spef pin early late
  dict set hold $clock [list $pin $early]
}
close $hold_file
dict for {variable reference} $references {
  if {![dict exists $hold [lindex $reference 0]]} {
    error "$::env(HOLD_ARRIVALS) has no arrival for [lindex $reference 0]"
  }
}

# OBJECT SETS
# A set named by a pattern keeps the pattern where it finds the same objects today. A set built
# in a loop is written out pin by pin.
proc names_of {objects} {
  lsort [lmap object $objects { get_full_name $object }]
}

proc spelled_out {variable} {
  set objects [set ::$variable]
  if {![llength $objects]} {
    error "$variable names nothing"
  }
  set commands {Pin get_pins Instance get_cells Port get_ports}
  set kinds [lsort -unique [lmap object $objects { regsub {^.*_p_} $object {} }]]
  if {[llength $kinds] != 1 || ![dict exists $commands $kinds]} {
    error "$variable holds objects of kind $kinds"
  }
  set names [names_of $objects]
  return "\[[dict get $commands $kinds] {[join $names " \\\n  "]}\]"
}

proc same_objects {text variable} {
  expr {[names_of [uplevel #0 [string range $text 1 end-1]]] eq [names_of [set ::$variable]]}
}

# The text that stands for a variable in a written command.
proc written {variable} {
  if {![dict exists $::written $variable]} {
    set value [lindex [regexp -inline -line "^\\s*set $variable (.*)\$" $::sdc_text] 1]
    if {[regexp {^\[get_(pins|cells|ports) [^][]*\]$} $value] && [same_objects $value $variable]} {
      dict set ::written $variable $value
    } else {
      set text [spelled_out $variable]
      if {![same_objects [string map {"\\\n" ""} $text] $variable]} {
        error "the names in $variable do not read back as the same objects"
      }
      dict set ::written $variable $text
    }
  }
  dict get $::written $variable
}
set written {}

# STATEMENTS
# The SDC as items {comment TEXT}, {blank {}} and {command TEXT}, continued lines joined.
proc statements {text} {
  set items {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq "" && [string trim $line] eq ""} {
      lappend items {blank {}}
      continue
    }
    if {$command eq "" && [string index [string trim $line] 0] eq "#"} {
      lappend items [list comment [string trim $line]]
      continue
    }
    append command $line \n
    if {[info complete $command] && ![regexp {\\\n$} $command]} {
      lappend items [list command [string trim $command]]
      set command ""
    }
  }
  if {$command ne ""} {
    lappend items [list command [string trim $command]]
  }
  return $items
}

# TRANSCRIPTION
# Comments wait until the next written command, so those above a dropped line stay with what
# follows. Every exception keeps a written reason on the line above.
set lines {}
set pending {}
set budget_files {}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing \
  set_clock_groups}

proc emit {line} {
  foreach waiting $::pending {
    if {$waiting ne "" || [lindex $::lines end] ne ""} {
      lappend ::lines $waiting
    }
  }
  set ::pending {}
  set word [lindex [split $line] 0]
  if {$word in $::exceptions && [string index [lindex $::lines end] 0] ne "#"} {
    if {![regexp {\-comment "([^"]+)"} $line -> reason]} {
      error "no written reason for: $line"
    }
    lappend ::lines "# [string toupper $reason 0 0]"
  }
  lappend ::lines $line
}

proc budget {command} {
  regexp {\{\*\}\$(\w+)} $command -> variable
  set clock [lindex [dict get $::references $variable] 0]
  set command [string map [list "\{*\}\$$variable" "-clock $clock"] $command]
  set sides [regexp -all -inline {\-(?:max|min) -?[0-9.]+} $command]
  if {[llength $sides] != 1} {
    error "expected one of -max and -min in: $command"
  }
  lassign [lindex $sides 0] side delay
  set sign [expr {[lindex [split $command] 0] eq "set_output_delay" ? -1 : 1}]
  if {$side eq "-max"} {
    set arrival [lindex [dict get $::references $variable] 3]
  } else {
    set arrival [lindex [dict get $::hold $clock] 1]
  }
  set value [format %.3f [expr {$delay + $sign * $arrival}]]
  string map [list [lindex $sides 0] "$side $value"] $command
}

proc transcribe {items} {
  foreach item $items {
    lassign $item kind text
    switch $kind {
      blank { lappend ::pending "" }
      comment { lappend ::pending $text }
      command {
        set word [lindex [split $text] 0]
        switch -- $word {
          source {
            # Only the file of at_mean_arrival may be left behind, since its numbers are written out.
            set path [uplevel #0 [list subst [lindex [split $text] end]]]
            set file [open $path]
            set budget_file [regexp {proc at_mean_arrival\M} [read $file]]
            close $file
            if {!$budget_file} {
              error "a sourced file that is not written out: $text"
            }
            lappend ::budget_files $path
          }
          set -
          lappend {}
          foreach {
            if {[regexp {\m(set_\w+|create_\w+|group_path)\M} $text]} {
              error "a constraint inside a loop: $text"
            }
          }
          if {
            # The branch that sign-off takes is written out under a comment of its own.
            if {[llength $text] ni {3 5} || ([llength $text] == 5 && [lindex $text 3] ne "else")} {
              error "only if and else can be written out: $text"
            }
            set ::pending [lmap line $::pending {
              if {$line eq "" || [regexp {^# [A-Z][A-Z0-9 ]*$} $line]} { set line } else continue
            }]
            if {[uplevel #0 [list expr [lindex $text 1]]]} {
              set body [lindex $text 2]
            } else {
              set body [lindex $text 4]
            }
            lappend ::pending "# The sign-off setting of this mode."
            transcribe [statements [string trim $body]]
          }
          proc -
          while -
          for -
          switch -
          eval -
          uplevel -
          namespace {
            error "Tcl that cannot be written out as constraints: $text"
          }
          default {
            if {[regexp {\{\*\}\$} $text]} {
              set text [budget $text]
            }
            # Longer names first, so that no name is taken for the start of another.
            regsub -all {\{[^{}]*\}} $text {} bare
            set map {}
            foreach variable [lsort -unique [regexp -all -inline {\$\w+} $bare]] {
              set variable [string range $variable 1 end]
              if {[info exists ::$variable]} {
                lappend map [list "\$$variable" [written $variable]]
              }
            }
            set map [lsort -decreasing -command {apply {{a b} {
              expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
            }}} $map]
            set text [string map [concat {*}$map] $text]
            regsub -all {\{[^{}]*\}} $text {} bare
            if {[string first "\$" $bare] >= 0} {
              error "a variable that cannot be written out: $text"
            }
            emit $text
          }
        }
      }
    }
  }
}

# HEADER AND PORT BUDGETS
set layout $::env(ODB_FILE)
if {[string first [pwd]/ $layout] == 0} {
  set layout [string range $layout [string length [pwd]/] end]
}
set digest [lindex [exec sha256sum $::env(ODB_FILE)] 0]
lappend lines "# Written by [info script] from $::env(SDC), mode $::env(MODE)" \
  "# Layout $layout, sha256 $digest" "# Parasitics $spef and $hold_spef" ""

set table [list "#   clock  -max    -min    register at $::env(CORNER), at $hold_corner"]
dict for {variable reference} $references {
  lassign $reference clock pin early late
  lassign [dict get $hold $clock] hold_pin hold_early
  set registers [expr {$pin eq $hold_pin ? "$pin at both" : "$pin, $hold_pin"}]
  lappend table [format "#   %-6s %-7.3f %-7.3f %s" $clock $late $hold_early $registers]
}

set items {}
set placed 0
foreach item [statements $sdc_text] {
  lassign $item kind text
  if {$kind eq "command" && !$placed && [regexp {^set (\w+) \[at_mean_arrival} $text]} {
    set placed 1
    foreach line [list \
      "# Every delay counts from the clock edge at the block's clock port, with the clocks propagated" \
      "# through the built tree. It is the budget from the mean clock arrival at the registers, with" \
      "# that arrival added for inputs and taken off for outputs: the late arrival at $::env(CORNER)" \
      "# for -max and the early one at $hold_corner for -min, each at the register nearest the mean." \
      {*}$table] {
      lappend items [list comment $line]
    }
    lappend items [list command {set_propagated_clock [all_clocks]}]
  }
  lappend items $item
}
transcribe $items
foreach line $pending {
  lappend lines $line
}
while {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
set sdc [join $lines \n]\n

# SELF-CONTAINED
foreach word [list ::env at_mean_arrival mean_clock_arrival {*}$budget_files] {
  if {[string first $word $sdc] >= 0} {
    error "the written SDC still holds '$word'"
  }
}
set out [open $::env(OUT) w]
puts -nonewline $out $sdc
close $out
puts "handoff sdc: wrote $::env(OUT), [llength $lines] lines"
