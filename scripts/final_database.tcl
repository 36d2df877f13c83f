# Database of a layout read from its DEF, for the product rule figures of the hand-off
# Environment: PLATFORM_DIR, DEF, DB (output)

source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)
write_db $::env(DB)
