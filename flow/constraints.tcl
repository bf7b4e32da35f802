# frc_interp constraints of a flow session

# Read constraints
# Stop on a constraint that names nothing, since OpenSTA only warns.
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
if {[regexp -line {^.*(STA-\d+).* not found.*$} $sdc_messages unmatched]} {
    error "$::env(SDC_FILE): $unmatched"
}
