# Ties the scan input of the 12,000th scan flip-flop in the netlist low, which
# cuts one chain in two.
/\.SI\(/ {
  count++
  if (count == 12000) {
    sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
  }
}
{ print }
