# ----------------------------------------------------------------------
# share.tcl               registers of one copy driven from the other
# ----------------------------------------------------------------------

# Arguments: the copy that gives up its registers, the copy that keeps
# them, then the register names. The driver is deleted and the connection
# added without connect's own unset, which would also cut loose every wire
# that merely renames the register, such as an output port.
lassign $argv target source
foreach name [lrange $argv 2 end] {
  yosys delete w:$target.$name %ci1 c:* %i
  yosys connect -nounset -set $target.$name $source.$name
}
