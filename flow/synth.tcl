yosys -import
source $::env(BUILD)/setup.tcl

# LIBRARIES
foreach lib $libs_synth {
  read_liberty -lib -overwrite $lib
}
foreach lib $macro_libs {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $::env(DESIGN)]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# ARRAYS
# Unpacked arrays become flops here, a word for each index, as the rtl check reads the RTL. Left to synth, its
# memory pass widens the token and pipeline arrays into words of several entries, and memory_map then names the
# flops by the wide word: tok_wrow_a[1][3] was the RTL's tok_wrow_a[4][3], a name that the RTL gives another flop.
memory_collect
memory_map

# HIERARCHY
# Units named in KEEP_MODULES stay whole, so that later stages find their registers by path.
set kept {}
foreach module [tee -q -s result.string select -list-mod =*] {
  regsub {\$.*$} [string trimleft $module \\] {} base
  if {$base in $::env(KEEP_MODULES)} {
    setattr -mod -set keep_hierarchy 1 $module
    lappend kept $module
  }
}
puts "kept modules: $kept"
scratchpad -set flatten.separator /

# REGISTER COPIES
# A register whose output wire carries keep is a copy made for fanout. Its cell gets keep too, or opt_merge folds
# the copies back into one.
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff\[Q\] t:\$dff %i

# COARSE AND FINE SYNTHESIS
synth -top $::env(DESIGN) -flatten -run :fine -extra-map +/choices/kogge-stone.v
synth -top $::env(DESIGN) -run fine:check -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete {t:$print}
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# FLOPS
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $base_seq_lib {*}$dont_use_args
opt
setundef -zero

# COMBINATIONAL MAPPING
set constraints [open $::env(BUILD)/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $libs_synth {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW)/abc.script {*}$liberty_args {*}$dont_use_args -constr $::env(BUILD)/abc.constr -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS AND NETLIST
tee -o $::env(BUILD)/reports/synth_check.txt check
tee -o $::env(BUILD)/reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD)/synth.v
