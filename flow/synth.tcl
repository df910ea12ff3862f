# Synthesis of klamath_rbm for ASAP7
yosys -import
source flow/platform.tcl

set lvt [dict get $liberty_ss LVT]
set seq_lib [lsearch -inline $lvt *SEQ*]

# Kit cells and SRAM macros as black boxes
foreach lib [concat $lvt $macro_libs] {
  read_liberty -lib $lib
}

# RTL, package first
set rtl_files {}
if {[info exists ::env(SYNTH_RTL)]} {
  set rtl_files $::env(SYNTH_RTL)
} else {
  set rtl_files [list rtl/rbm_pkg.sv]
  foreach file [lsort [glob rtl/*.sv]] {
    if {$file ne "rtl/rbm_pkg.sv"} {
      lappend rtl_files $file
    }
  }
}
set parameters {}
if {[info exists ::env(TRACKER_DEPTH)] && $::env(TRACKER_DEPTH) ne ""} {
  lappend parameters -G TRACKER_DEPTH=$::env(TRACKER_DEPTH)
}
read_slang --top klamath_rbm --blackboxed-module rbm_clock_gate {*}$parameters {*}$rtl_files

# The clock gate wrapper becomes the kit ICG, with its test enable on SE
read_verilog -sv flow/rbm_clock_gate_cell.v
hierarchy -check -top klamath_rbm

# The memory engine registers the group select of each R beat once for every
# bank, and each copy must stay a flop of its own
yosys proc
flatten
setattr -set keep 1 w:*g_rwr_group*select %ci1 {t:$dff} %i
select -assert-count 16 {t:$dff} a:keep %i

# Generic synthesis, flat
synth -top klamath_rbm -flatten -noabc
opt -purge
techmap
opt -fast -purge

# Flops keep the names of the registers they hold
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops first, then logic, both in LVT at the slow corner
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set abc_constraints $build/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_libs {}
foreach lib $lvt {
  lappend abc_libs -liberty $lib
}
abc -D 1176 -constr $abc_constraints {*}$abc_libs {*}$dont_use_args

# Ties, buffers for feed-through assignments, clean names
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# Cell and flop counts for sizing the tracker
tee -q -o $build/synth_stat.txt stat {*}$abc_libs
set cells 0
set flops 0
set gates 0
set buffers 0
set area 0.0
foreach line [split [exec cat $build/synth_stat.txt] "\n"] {
  if {[regexp {^\s+(\d+)\s+[\d.eE+-]*\s*(\S+_ASAP7_75t_\S+)$} $line -> count cell]} {
    incr cells $count
    if {[regexp {^(DFF|SDF)} $cell]} {
      incr flops $count
    }
    if {[regexp {^ICG} $cell]} {
      incr gates $count
    }
    if {[regexp {^BUF} $cell]} {
      incr buffers $count
    }
  }
}
puts "SYNTH cells $cells flops $flops clock_gates $gates buffers $buffers, [expr {$cells - $buffers}] cells without buffers"

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
