# Buffers at the scan ports

# The flow buffers its ports before global placement, when the scan ports
# still meet nothing, and the chains are stitched to them after it. Give every
# scan port that now meets logic directly a buffer of its own
set block [ord::get_db_block]
set port_cell sg13g2_buf_1
set buffers {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set iterms [$net getITerms]
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match *_buf_* [$master getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend buffers [insert_buffer -buffer_cell $port_cell -net [get_nets -of_objects $port] \
                       -buffer_name scan_port -net_name scan_port]
  } else {
    lappend buffers [insert_buffer -buffer_cell $port_cell -load_pins $port \
                       -buffer_name scan_port -net_name scan_port]
  }
}

# Sort them by domain and legalize, then keep them through timing repair,
# which takes out a lone buffer behind an input that it did not put in itself
detailed_placement
foreach buffer $buffers {
  set_dont_touch $buffer
}
puts "Scan ports: [llength $buffers] buffers"
