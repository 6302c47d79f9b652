# Setup of one link input made 9 ns shorter than it is
# check: timing_budgets
# expect: optimistic
# input: model
/^    pin\("link_data\[2\]"\) \{/,/^    \}/{
  /timing_type : setup_rising;/,/^      \}/s/-?[0-9]+\.[0-9]+/-9.0/g
}
