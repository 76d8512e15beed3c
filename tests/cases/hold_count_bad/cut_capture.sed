# The multicycle hold of the captured transfers goes, so that the timer
# selects the launching registers alone.
/^set_multicycle_path -hold 1 -end .*\$fab_capture$/d
