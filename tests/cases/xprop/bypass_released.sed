# Reset synchronizer whose test-mode bypass releases the reset whatever the pin
# file: rtl/roa_reset_sync.sv
# expect: test_mode under reset
s/assign rst_out_n = test_mode ? rst_in_n : released;/assign rst_out_n = test_mode ? 1'b1 : released;/
