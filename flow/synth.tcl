yosys -import

set libs $::env(SYNTH_LIBS)
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# READ
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}
read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# COARSE
# State registers keep their RTL encoding, so sign-off can pair every register with the RTL's. Adders take
# the Han-Carlson prefix carry instead of a ripple, since 24- to 34-bit sums sit in single cycles.
synth -flatten -nofsm -run :fine -noabc
synth -top $::env(DESIGN) -nofsm -run fine: -noabc -extra-map +/choices/han-carlson.v
chformal -remove
delete t:\$print

# Registers keep their RTL names through mapping, so the scan and equivalence steps can find them
splitnets
yosys rename -wire
opt -purge

# MAPPING
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt
setundef -zero

set constraints $::env(BUILD_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(BUILD_DIR)/synth_check.txt check
tee -o $::env(BUILD_DIR)/synth_stat.txt stat {*}$liberty_args -liberty [lindex $::env(MACRO_LIBS) 0] -liberty [lindex $::env(MACRO_LIBS) 1]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
