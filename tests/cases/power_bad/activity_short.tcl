# ----------------------------------------------------------------------------
# activity_short.tcl : activity file cut short before it is applied
# ----------------------------------------------------------------------------
set "::so::activity(clk_cfg)" {1.24997e+09 0.499989}
set "::so::activity(clk_dsp)" {2.49995e+09 0.499989}
set "::so::activity(clk_otn)" {1.99971e+09 0.499885}
set "::so::activity(col_avail)" {1.74237e+06 0.00261355}
set "::so::activity(col_valid)" {1.33465e+08 0.749566}
set "::so::activity(s_axis_tready)" {5.86306e+08 0.727982}
set "::so::activity(s_axis_tvalid)" {348473 0.88777}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(test_mode)" {0 0}
