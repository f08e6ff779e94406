# Liberty of the hand-off sessions: the kit's files, with the sequential ones taken from HANDOFF_LIBERTY, where
# clock_gate_liberty.py has written them without the clock-gate condition

proc handoff_read_liberty {libraries {corner ""}} {
  if {![info exists ::env(HANDOFF_LIBERTY)] || ![file isdirectory $::env(HANDOFF_LIBERTY)]} {
    error "handoff_read_liberty: HANDOFF_LIBERTY is not a folder"
  }
  foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]]} {
      set library $::env(HANDOFF_LIBERTY)/[file tail $library]
      if {![file readable $library]} {
        error "handoff_read_liberty: no copy $library"
      }
    }
    if {$corner eq ""} {
      read_liberty $library
    } else {
      read_liberty -corner $corner $library
    }
  }
}
