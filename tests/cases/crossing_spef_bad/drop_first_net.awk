# Leaves out the first net's parasitics, from its *D_NET line to its *END line.
/^\*D_NET / && !dropped {
  skipping = 1
}
skipping {
  if ($1 == "*END") {
    skipping = 0
    dropped = 1
  }
  next
}
{
  print
}
