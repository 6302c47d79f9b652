# Reset synchronizer with no test-mode bypass, so that test_mode moves no reset net
# file: rtl/roa_reset_sync.sv
# expect: test_mode out of reset
s/assign rst_out_n = test_mode ? rst_in_n : released;/assign rst_out_n = released;/
