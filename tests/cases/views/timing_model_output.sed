# Clock to output of TVALID made 19 ns long
# check: timing_budgets
# expect: setup
# input: model
/^    pin\("m_axis_tvalid"\) \{/,/^    \}/{
  /cell_(rise|fall)\(/,/\}/s/-?[0-9]+\.[0-9]+/19.0/g
}
