# ------------------------------------------------------------------------------
# layout_trials.tcl   Trial edits in laypnr, kept or undone
# ------------------------------------------------------------------------------

# laypnr's begin_trial and end_trial take a trial back with its wires and
# timing. OpenROAD has no such pair, so a change of layout tool needs another
# body for these three.
proc trial_begin {} {
  begin_trial
}

proc trial_keep {} {
  end_trial -keep
}

proc trial_undo {} {
  end_trial -undo
}
