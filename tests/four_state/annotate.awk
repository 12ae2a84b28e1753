# Register delay annotation

# skip declarations
/^[ \t]*(module|input|output|inout|wire|assign|endmodule)/ {
  next
}

# Give every register and latch its own SDF call. With zero-delay cells, a register behind a deeper clock
# buffer would sample its neighbour's new value in the same time step.
match($0, /^[ \t]*(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R[ \t]+/) {
  cell = $1
  rest = substr($0, RLENGTH + 1)
  if (substr(rest, 1, 1) == "\\") {
    instance = substr(rest, 1, index(rest, " "))
  } else {
    split(rest, words, /[ \t(]/)
    instance = words[1] " "
  }
  printf "  initial $sdf_annotate(\"%s/%s.sdf\", %s.%s);\n", sdf_dir, cell, scope, instance
  count++
}

END {
  printf "annotate: %d registers and latches under %s\n", count, scope > "/dev/stderr"
}
