# parasitics of one corner from the routed database
read_db $::env(HANDOFF_DB)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set spef $::env(HANDOFF_SPEF)
write_spef $spef.nominal

# the kit's calibrated rules are nominal only, so the slow and fast corners take their capacitance
# times a factor, which goes into the file's capacitance unit
set scale $::env(HANDOFF_CAP_SCALE)
set source [open $spef.nominal]
set target [open $spef.partial w]
set scaled 0
while {!$scaled && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set scaled 1
    }
    puts $target $line
}
if {!$scaled} {
    error "no capacitance unit of 1 PF in the header of $spef.nominal"
}
fcopy $source $target
close $source
close $target
file delete $spef.nominal
file rename -force $spef.partial $spef
