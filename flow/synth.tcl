yosys -import
source flow/settings.tcl
file mkdir $build_dir $report_dir

set slow_lib $cell_lib($slow_corner)
set dont_use_args {}
foreach pattern [concat $dont_use $synth_dont_use] {
    lappend dont_use_args -dont_use $pattern
}

# read
read_liberty -lib -ignore_miss_func $slow_lib
read_liberty -lib $macro_lib
foreach file [lsort [glob $rtl_dir/*.v]] {
    read_verilog -defer $file
}
if {$taps_per_branch ne ""} {
    chparam -set TAPS_PER_BRANCH $taps_per_branch $design
}
hierarchy -check -top $design

# generic synthesis, one module at a time
# Equal flops (a Gray bit beside its binary twin, a copied register) stay apart and state
# machines keep their RTL coding, so that the comparison with the RTL finds a partner for
# every register.
yosys proc
setattr -set keep 1 {t:$*dff*}
synth -top $design -noabc -nofsm
opt -purge

# Name every flop after the register bit that it drives before mapping, so that
# the synchronizer stages and boundary registers keep their RTL names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# mapping
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# ABC maps for delay with buffering and sizing, since the default script leaves the slow corner short at this size.
set script_file $build_dir/abc.script
set handle [open $script_file w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
abc -script $script_file -liberty $slow_lib {*}$dont_use_args -constr $constraint_file -D $abc_delay_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf {*}$pass_buffer
check -assert -mapped

# reports by unit, then the flat netlist
tee -o $report_dir/synth_cells.txt stat -liberty $slow_lib -liberty $macro_lib
# Unnamed gates get numbered names first, or flattening would drop their unit prefix.
yosys rename -enumerate -pattern _%_ t:*
scratchpad -set flatten.separator /
flatten
opt_clean -purge
tee -o $report_dir/synth_flat.txt stat -liberty $slow_lib -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
