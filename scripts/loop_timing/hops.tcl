# Breakpoint ports count from the ideal clock edge here, so a path's arrival is its delay.
# Launch and capture are given against the mean clock arrival at the registers, the
# capture with the setup uncertainty and the library check included.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set mean [mean_clock_arrival $clock]
set_input_delay -clock $clock 0 $opens
set_output_delay -clock $clock 0 $closes
puts "LOOPS hops $corner $side [format %.2f $mean] [format %.2f $period]"

proc end_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

# registers to each breakpoint input, from any register and from the module registers alone
set module_registers [get_pins -quiet {*u_module/q[*]$_DFF_P_/CLK}]
if {[llength $module_registers] == 0} { fail "no module registers found" }
foreach {group sources} [list all [all_registers -clock_pins] module $module_registers] {
  set paths [find_timing_paths -from $sources -to $closes -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set launch [expr {[end_arrival $path] - $mean}]
    puts "LOOPS launch $group [get_full_name [get_property $path endpoint]] [format %.2f $launch]"
  }
}

# each breakpoint output to the breakpoint inputs and to the registers
set data_pins [all_registers -data_pins]
foreach open $opens {
  set name [get_full_name $open]
  set paths [find_timing_paths -from $open -to $closes -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    puts "LOOPS hop $name [get_full_name [get_property $path endpoint]] [format %.2f [end_arrival $path]]"
  }
  set paths [find_timing_paths -from $open -to $data_pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    set capture [expr {$side eq "max" ? $period - $slack + $mean : $slack + $mean}]
    puts "LOOPS capture $name [get_full_name [get_property $path endpoint]] [format %.2f $capture]"
  }
}
