# Setup of one link input made 9 ns long
# check: timing_ports
# expect: setup
# input: model
/^    pin\("link_data\[0\]"\) \{/,/^    \}/{
  /timing_type : setup_rising;/,/^      \}/s/^ (values\()?"-?[0-9.]+/ \1"9.0/
}
