# ============================================================================
# synth.tcl  Yosys synthesis to ASAP7 cells
# ============================================================================
yosys -import

set top       $::env(FLOW_TOP)
set out_dir   $::env(FLOW_OUT)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt        $::env(FLOW_SYNTH_VT)
set tag       [dict get {LVT L SLVT SL RVT R} $vt]

# ----------------------------------------------------------------------------
# Cell libraries at SS
# ----------------------------------------------------------------------------
set cell_libs {}
foreach group {AO OA SIMPLE} { lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz }
lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
lappend cell_libs $seq_lib

foreach lib [concat $cell_libs $::env(FLOW_MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
set slang_args [list --threads 4 --top $top --ignore-assertions --keep-hierarchy]
foreach module $::env(FLOW_BLACKBOXES) { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
hierarchy -check -top $top

# A level with FLOW_MEMORY_FLOPS maps its register arrays to one register per
# element before synthesis's memory passes widen them, so that every flop
# keeps its RTL name for the comparison at sign-off (runs/munising_miu_rtl.rst).
if {[info exists ::env(FLOW_MEMORY_FLOPS)] && $::env(FLOW_MEMORY_FLOPS)} {
  yosys proc
  memory_collect
  memory_map
}

# Only the units named in FLOW_KEEP stay modules. Everything else, and every
# module in a flat run, is flattened into its parent. The frontend names each
# instance's module UNIT$PATH, so a unit can stand for several modules.
foreach unit $::env(FLOW_KEEP) {
  set listed [tee -q -s result.string select -list-mod $unit "$unit\$*"]
  set modules [lsearch -all -inline -regexp [split $listed] "^${unit}(\\$.*)?\$"]
  if {![llength $modules]} { error "synth: unit $unit is not in the design" }
  foreach module $modules { setattr -mod -set keep_hierarchy 1 $module }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Neither a full-adder map nor a generic ABC pass is run, because the stock
# adder cells map slowly at this clock. The single ABC run below maps straight
# to the library for delay, and carry chains go to a Kogge-Stone tree.
set synth_args [list -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(FLOW_BOOTH)} { lappend synth_args -booth }
synth {*}$synth_args -run :check
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# SE is tied low here and joined to scan_en on the database at floorplan.
clockgate -pos ICGx1_ASAP7_75t_$tag ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(FLOW_GATE_MIN)

# ----------------------------------------------------------------------------
# Registers and logic
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so flops land on DFFHQN, which is swapped for
# SDFH at floorplan.
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_$tag -dont_use DFFASRHQNx1_ASAP7_75t_$tag
opt

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $handle "set_load 3.898"
close $handle

# Yosys passes a script that starts with + straight to ABC, with commas for
# blanks, which is the only way to hand the delay target to map and upsize.
set handle [open $::env(FLOW_ABC_SCRIPT)]
set abc_lines {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  lappend abc_lines [string map [list "{D}" "-D $::env(FLOW_ABC_DELAY)"] $line]
}
close $handle
set abc_args [list -script +[string map {" " ,} [join $abc_lines ";"]] -constr $constraints]
foreach lib $cell_libs { lappend abc_args -liberty $lib }
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*} { lappend abc_args -dont_use $cell }
setundef -zero
abc {*}$abc_args

# Hardened blocks are instantiated without parameters, which the netlist
# readers downstream refuse on a cell.
foreach module $::env(FLOW_BLACKBOXES) {
  set dumped [tee -q -s result.string dump t:$module]
  set unset_args {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dumped] {
    if {$name ni $unset_args} { lappend unset_args -unset $name }
  }
  if {[llength $unset_args]} { setparam {*}$unset_args t:$module }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat -liberty $seq_lib {*}[concat {*}[lmap lib $cell_libs { list -liberty $lib }]]
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v
