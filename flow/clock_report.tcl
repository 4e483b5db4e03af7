# Clock latency and skew report

set clock_file $build/${stage}_clock.txt
set file [open $clock_file w]

# Latency and skew of the registers at each corner
foreach scene [sta::scenes] {
  puts $file "corner $scene"
  sta::redirect_string_begin
  report_clock_latency -scenes $scene -include_internal_latency
  report_clock_skew -setup -scenes $scene -include_internal_latency
  puts $file [sta::redirect_string_end]
}

# Arrival at every macro and partition clock pin, worst over the corners
puts $file "macro clock pins, latest rise arrival (ps)"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins -quiet "[$inst getName]/clk"]
  if {$pin eq ""} continue
  puts $file [format "%8.1f  %s" [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
close $file
puts "clock: latencies and skew in $clock_file"
