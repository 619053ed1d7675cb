# Metal-only patch reader

# Read a patch file into a list of edits
# Each edit is a dict with the line number, the keyword and its fields.
# Names are taken as the database writes them, backslashes included, so the
# lines are split on white space and never parsed as Tcl lists.
proc read_metal_patch {path} {
  set file [open $path]
  set text [read $file]
  close $file

  set fields_of {spare 1 net 1 split 3 connect 2 add 4}
  set edits {}
  set number 0
  foreach line [split $text "\n"] {
    incr number
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    set keyword [lindex $words 0]
    set rest [lrange $words 1 end]
    if {![dict exists $fields_of $keyword]} {
      error "metal_eco: $path:$number: unknown keyword '$keyword'"
    }
    if {[llength $rest] < [dict get $fields_of $keyword]} {
      error "metal_eco: $path:$number: '$keyword' needs at least [dict get $fields_of $keyword] fields"
    }

    set edit [dict create line $number keyword $keyword]
    switch $keyword {
      spare {
        dict set edit instances $rest
      }
      net {
        dict set edit nets $rest
      }
      split {
        dict set edit net [lindex $rest 0]
        dict set edit new_net [lindex $rest 1]
        dict set edit loads [lrange $rest 2 end]
      }
      connect {
        if {[llength $rest] != 2 || ![regexp {^(.+)/([^/]+)$} [lindex $rest 0] -> instance pin]} {
          error "metal_eco: $path:$number: write 'connect INSTANCE/PIN NET'"
        }
        dict set edit instance $instance
        dict set edit pin $pin
        dict set edit net [lindex $rest 1]
      }
      add {
        if {[llength $rest] != 4 || [lindex $rest 2] ne "near"} {
          error "metal_eco: $path:$number: write 'add INSTANCE CELL near INSTANCE'"
        }
        dict set edit instance [lindex $rest 0]
        dict set edit master [lindex $rest 1]
        dict set edit near [lindex $rest 3]
      }
    }
    lappend edits $edit
  }

  if {[llength $edits] == 0} {
    error "metal_eco: $path holds no edit"
  }
  return $edits
}
