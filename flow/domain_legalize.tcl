# Domain sorting ahead of legalization

# The stock clock-tree and global-route steps legalize right after adding
# buffers, with no hook in between. Sort the new cells by domain inside every
# legalization of the step, so that FEC buffers join the fence before the
# legalizer sees them and always-on buffers leave it
set ::domain_fix_script [file join [file dirname [info script]] domain_fix.tcl]
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    source $::domain_fix_script
    uplevel 1 [list ::stock_detailed_placement {*}$args]
  }
}
