# milkfish_tla synthesis to the ASAP7 LVT library, with the partitions as
# black boxes from their abstracts
yosys -import

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set libs $::env(SYNTH_LIBS)
set dff_lib $::env(SYNTH_DFF_LIB)

# macros and cells instantiated by the wrappers stay black boxes
foreach lib [concat $::env(MACRO_LIBS) [list $dff_lib]] {
  read_liberty -lib $lib
}

# The R and W buffers are register arrays written on one gated clock per
# entry. Yosys would infer memories of them that it cannot map, so unpacked
# arrays stay registers.
read_slang --no-implicit-memories --top $top {*}$::env(SOURCES)
hierarchy -check -top $top

synth -flatten -top $top -run :fine
synth -flatten -top $top -run fine:check -noabc
opt -purge

# register names from the RTL
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Cell views for mapping and checks. Synthesis dropped the unused ones.
foreach lib [concat $libs [list $dff_lib] $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Every flop goes to DFFHQNx1, the one cell with a scan twin (SDFHx1) that
# keeps the footprint small. The others are barred, DFFHQx4 in particular,
# except DFFASRHQNx1 for the reset synchronizers' asynchronous reset.
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $dff_lib {*}$dont_use
opt

setundef -zero

# Delay-driven mapping with a script of our own. The default script's area
# recovery folds the address adders back into ripple chains and ends near
# the full period, about 200 ps over once wires count.
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD)"
close $constr
abc -D $::env(ABC_TARGET_PS) -script $::env(ABC_SCRIPT) -constr $out/abc.constr {*}$lib_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)

tee -o $out/synth_check.rpt check
set stat_args [concat $lib_args [list -liberty $dff_lib]]
foreach lib $::env(MACRO_LIBS) {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.rpt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
