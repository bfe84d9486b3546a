# Read terms synthesis

yosys -import

# Read the cells and the module
foreach lib $::env(TSU_ECO_LIBS) {
    read_liberty -lib $lib
}
read_verilog -sv $::env(TSU_ECO_DIR)/read_terms.sv
hierarchy -check -top tsu_eco_read_terms

# Map with the flow's cells, script and dont-use list
synth -top tsu_eco_read_terms -flatten -run begin:fine
synth -top tsu_eco_read_terms -run fine:check
set liberty_args {}
foreach lib $::env(TSU_ECO_LIBS) {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(TSU_ECO_DONT_USE) {
    lappend dont_use_args -dont_use $cell
}
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args -D 1000
opt_clean -purge
setundef -zero
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(TSU_ECO_OUT)
