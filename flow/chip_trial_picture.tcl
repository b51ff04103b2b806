# The tool of the picture has no second technology file, so the overlap layer is left out and the
# abstract's OVERLAP shapes are dropped with a warning.
set views $::env(CHIP_TRIAL_HANDOFF)
set out $::env(CHIP_TRIAL_OUT)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/$::env(DESIGN_NAME).lef
read_lef $out/converter_stub.lef
read_def $out/chip_trial.def

# The converter nets on M4 and M5, and the Pad straps with their V9 arrays on the block straps
set options [list -display_option {{Misc/Scale bar} true}]
foreach layer {M1 V1 M2 V2 M3 V3 V4 V5 M6 V6 M7 V7 M8 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$options $::env(PICTURE)
