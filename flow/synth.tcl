# Synthesis: per-unit count with the hierarchy kept, then a flat map onto ASAP7 LVT at SS

yosys -import

set build_dir build/amaryllis
if {[info exists ::env(SYNTH_BUILD_DIR)]} {
    set build_dir $::env(SYNTH_BUILD_DIR)
}
set filter_columns 8
if {[info exists ::env(FILTER_COLUMNS)]} {
    set filter_columns $::env(FILTER_COLUMNS)
}
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
file mkdir $build_dir/lib

# Design from design.json
set design [exec python3 -c {
import json
design = json.load(open("design.json"))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join(design["macros"]))
}]
lassign [split $design \n] top design_files macro_names
if {$top eq "" || ![llength $design_files]} {
    error "design.json names no top or no files"
}

# Libraries: run-time copies of the logic cells at SS, unpacked for ABC.
# LVT comes first and also gives the flops. ABC may pick RVT and SLVT where
# they serve the delay target, and the Vt shares are reported below.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic_libs {}
foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122] {
        set copy $build_dir/lib/$name.lib
        exec gzip -dc $library_dir/asap7sc7p5t_$name.lib.gz > $copy
        lappend logic_libs $copy
    }
}
set flop_lib $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro $macro_names {
    lappend macro_libs $library_dir/$macro.lib
}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
    read_liberty -lib $lib
}

set liberty_args {}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
    lappend liberty_args -liberty $lib
}
set logic_args {}
foreach lib $logic_libs {
    lappend logic_args -liberty $lib
}

# DFFHQx4 has no scan twin, so every plain flop must land on DFFHQN
set flop_dont_use {}
foreach pattern {DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* *x1p*_ASAP7* *xp*_ASAP7*} {
    lappend flop_dont_use -dont_use $pattern
}
set logic_dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
    lappend logic_dont_use -dont_use $pattern
}

# ABC sees every output driven by a BUFx2 and loaded with about four inputs
set abc_constraints $build_dir/abc.constr
set constraints_file [open $abc_constraints w]
puts $constraints_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints_file "set_load 3.9"
close $constraints_file
# ABC's delay target is the part of the 841.75 ps period that logic may use.
# ABC knows nothing of the 25 ps uncertainty, about 28 ps of scan-flop setup,
# about 56 ps of clock to output and the 5% derate, and it trades every path
# above its target for area, so a target of the whole period left most
# register groups 100 to 150 ps short: (841.75 - 25 - 28 - 56) / 1.05 = 698.
# Placement then adds wire, 15 to 35 ps on the worst groups, and the scan
# links' load, and at 700 ps six groups were left 44 to 49 ps short with
# 8% SLVT, so about 60 ps of that is kept back for them.
set period_ps 640

# Elaboration with the hierarchy kept
read_slang --threads $threads --keep-hierarchy --top $top -G FILTER_COLUMNS=$filter_columns {*}$design_files
hierarchy -check -top $top
chformal -remove
synth -top $top -noabc
select -assert-none {t:$_DLATCH*} {t:$_SR_*}
design -save generic

# Top-level nets by the unit instance that drives them. Flattening names a
# unit's output flops and boundary cells after the top net, so the placement
# reports look such names up here.
set report [open $build_dir/synth_nets.txt w]
set unit_nets 0
foreach inst [split [string trim [tee -q -s result.string select -list $top/c:u_*]] \n] {
    set inst_name [lindex [split $inst /] end]
    set driven [tee -q -s result.string select -list $top/c:$inst_name %co $top/c:$inst_name %d]
    foreach wire [split [string trim $driven] \n] {
        puts $report "[lindex [split $wire /] end] $inst_name"
        incr unit_nets
    }
}
close $report
if {$unit_nets == 0} {
    error "no top-level net is driven by a unit instance"
}

# Per-unit count on a hierarchical map
dfflibmap -liberty $flop_lib {*}$flop_dont_use
abc -D $period_ps {*}$logic_args {*}$logic_dont_use -constr $abc_constraints
opt_clean -purge

# The elaborator gives every instance a module of its own, named module$path
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =* =A:blackbox %d]] \n] {
    set unit [lindex [split $module \$] 0]
    set cells [lindex [tee -q -s result.string select -count =$module/t:*_ASAP7_*] 0]
    set flops [lindex [tee -q -s result.string select -count =$module/t:DFF*_ASAP7_*] 0]
    dict incr units $unit.instances
    dict incr units $unit.cells $cells
    dict incr units $unit.flops $flops
}
set report [open $build_dir/synth_units.txt w]
puts $report [format "%-16s %9s %9s %9s" unit instances cells flops]
set total_cells 0
set total_flops 0
foreach key [lsort [dict keys $units *.instances]] {
    set unit [file rootname $key]
    puts $report [format "%-16s %9d %9d %9d" $unit [dict get $units $unit.instances] \
        [dict get $units $unit.cells] [dict get $units $unit.flops]]
    incr total_cells [dict get $units $unit.cells]
    incr total_flops [dict get $units $unit.flops]
}
puts $report [format "%-16s %9s %9d %9d\n" total "" $total_cells $total_flops]
close $report
tee -q -a $build_dir/synth_units.txt stat -top $top {*}$liberty_args

# Flat map, keeping register names for equivalence
design -load generic
flatten -noscopeinfo
opt -fast -full
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_lib {*}$flop_dont_use
abc -D $period_ps {*}$logic_args {*}$logic_dont_use -constr $abc_constraints
opt_clean -purge

# Ties and buffers for constants and feedthroughs
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ABC leaves its cells unnamed. autoname gives each one the name of a net it
# drives or reads, which carries the unit's instance path, so that placement
# can report densities and paths by unit.
autoname

# Everything mapped, no barred flop
check -assert
select -assert-none {t:$*}
select -assert-none t:DFFHQx4_ASAP7*

tee -q -o $build_dir/synth_stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Vt shares of the standard cells
set cell_total [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set report [open $build_dir/synth_vt.txt w]
foreach {flavour suffix} {LVT L RVT R SLVT SL} {
    set count [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_$suffix] 0]
    puts $report [format "%-5s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / $cell_total}]]
}
close $report
