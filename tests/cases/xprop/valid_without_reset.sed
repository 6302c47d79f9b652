# Stream valid flop left out of the core reset
# file: rtl/roa_raster_reader.sv
# expect: m_axis_tvalid
/out_valid_q <= 1'b0;/d
