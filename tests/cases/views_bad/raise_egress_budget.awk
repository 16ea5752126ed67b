# The egress outputs' -max delay, 5 ps larger.
/^set_output_delay .*\$egress_outputs$/ {
  for (field = 1; field < NF; field++) {
    if ($field == "-max") {
      $(field + 1) = sprintf("%.4f", $(field + 1) + 5)
    }
  }
}
{ print }
