# parasitics estimated from a placed level, written as one SPEF for each corner, so that the flat timing
# script's reading of SPEF (a block's under its instance path) can be tried before anything is routed
foreach lef $::env(ESTIMATE_LEFS) {
    read_lef $lef
}
foreach library $::env(ESTIMATE_LIBS) {
    read_liberty $library
}
read_def $::env(ESTIMATE_DEF)
source $::env(ESTIMATE_RC)

file mkdir $::env(ESTIMATE_OUT)
estimate_parasitics -placement -spef_file [file join $::env(ESTIMATE_OUT) estimated.spef]
foreach corner $::env(ESTIMATE_CORNERS) {
    file copy -force [file join $::env(ESTIMATE_OUT) estimated.spef] [file join $::env(ESTIMATE_OUT) $corner.spef]
}
