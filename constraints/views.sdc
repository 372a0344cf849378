# ============================================================================
# views.sdc  Mission constraints for the hand-off timing views
# ============================================================================
# Times in ps, capacitances in fF.

# The level that places the block drives its ports, so the views take the
# mission constraints without their port drivers. A driver left here would be
# counted into every arc of the timing models.
set mission_file [open constraints/func.sdc]
set mission      [read $mission_file]
close $mission_file

regsub -all -line {^set_driving_cell .*$} $mission {} mission
eval $mission
