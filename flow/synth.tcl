# Synthesis of one level at the slow corner
yosys -import

set top $::env(LEVEL)
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# cell libraries as black boxes
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
set slang_args [list --top $top --ignore-assertions -D SYNTHESIS --threads $::env(NUM_THREADS)]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $top

# The front end hangs the parent's loop variables on black-box instances as
# parameters, which the netlist readers downstream reject. Strip them.
if {$::env(BLACKBOXES) ne ""} {
  set boxes [lmap module $::env(BLACKBOXES) {string cat t:$module}]
  tee -q -o $out/blackboxes.il dump {*}$boxes
  set channel [open $out/blackboxes.il]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name {*}$boxes
  }
}

# Partitions and macros stay as instances, so only the level's own logic is
# flattened. State registers keep the RTL's encoding (-nofsm): Yosys had
# recoded the pool stages' hold_kind and issue_kind to one-hot, and the
# sign-off equivalence check, which matches registers by name, found 291
# of the tile's registers different from the RTL.
# Coarse steps as synth runs them, but with memory -nowiden. Without it
# yosys merges the word writes of a shift array into wide ports and renames
# the words (the tile's entry[1] then holds entries 2 and 3), so the
# netlist's registers no longer carry their RTL names.
synth -top $top -flatten -nofsm -run :coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean
synth -top $top -flatten -nofsm -noabc -run fine:check
chformal -remove
opt -purge

# Name every flop after the register bit it holds, so that the netlist keeps
# the RTL's register names for equivalence and scan.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops from the first Vt only
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

setundef -zero

# ABC maps and sizes against the delay target with the level's script
# (ABC_SCRIPT). The adders are left to ABC as gates, since the kit's full
# adder cells are slower.
set lib_args {}
foreach lib $::env(LIB_SLOW) {
  lappend lib_args -liberty $lib
}
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel
abc -D $::env(ABC_DELAY_PS) -constr $constraints -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)
check -assert -mapped

tee -q -o $reports/synth_check.txt check
foreach lib $::env(MACRO_LIBS) {
  lappend lib_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
