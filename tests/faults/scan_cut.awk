# deliberate test bug: leaves the scan input of one scan flop unconnected in a copy of a netlist, for
# scripts/scan_shift_sim.sh --selftest. The flop is the TARGET-th SDFH instance of the file.

# count scan flop instances
/^[ \t]*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+[ \t]/ {
  flops++
  if (flops == target) {
    cutting = 1
    name = $2
  }
}

# Replace its SI connection with nothing
cutting && /\.SI\(/ {
  sub(/\.SI\([^)]*\)/, ".SI()")
  cutting = 0
  print "// cut the scan input of " name
}

{
  print
}
