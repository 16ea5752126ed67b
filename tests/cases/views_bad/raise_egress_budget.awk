# The egress outputs' -max delay, 5 ps larger. A view names them by their group, or port by port
# where their budgets differ.
/^set_output_delay .*(\$egress_outputs|\{m_axis_t)/ {
  for (field = 1; field < NF; field++) {
    if ($field == "-max") {
      $(field + 1) = sprintf("%.4f", $(field + 1) + 5)
    }
  }
}
{ print }
