# register bus between apb_bridge and the core
# the request and acknowledge levels pass synchronizers, and the address and data they qualify are held, so one core period bounds them
set_max_delay -ignore_clock_latency $core_period -from [get_clocks PCLK] -to [get_clocks CORE_CLK]
# synchronized on CORE_CLK, so no hold check
set_false_path -hold -from [get_clocks PCLK] -to [get_clocks CORE_CLK]
# the acknowledge, read data and core reset state return to PCLK
set_max_delay -ignore_clock_latency $core_period -from [get_clocks CORE_CLK] -to [get_clocks PCLK]
# synchronized on PCLK, so no hold check
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks PCLK]

# mode request and applied mode between apb_bridge and mode_ctrl
# the mode write request and its acknowledge pass synchronizers between PCLK and CLK_REF
set_max_delay -ignore_clock_latency $clk_ref_period -from [get_clocks PCLK] -to [get_clocks CLK_REF]
# synchronized on CLK_REF, so no hold check
set_false_path -hold -from [get_clocks PCLK] -to [get_clocks CLK_REF]
# the applied mode passes a synchronizer on PCLK
set_max_delay -ignore_clock_latency $clk_ref_period -from [get_clocks CLK_REF] -to [get_clocks PCLK]
# synchronized on PCLK, so no hold check
set_false_path -hold -from [get_clocks CLK_REF] -to [get_clocks PCLK]

# mode_ctrl to the intake
# the FCLK gate enable and the FIFO clear pass synchronizers on FCLK
set_max_delay -ignore_clock_latency $clk_ref_period -from [get_clocks CLK_REF] -to [get_clocks FCLK]
# synchronized on FCLK, so no hold check
set_false_path -hold -from [get_clocks CLK_REF] -to [get_clocks FCLK]

# soft reset to the intake
# the soft reset asserts the FCLK reset_sync asynchronously and is released through it
set_max_delay -ignore_clock_latency $clk_ref_period -from [get_clocks PCLK] -to [get_clocks FCLK]
# released through the synchronizer, so no hold check
set_false_path -hold -from [get_clocks PCLK] -to [get_clocks FCLK]

# soft reset to the readout registers
# the soft reset asserts the RCLK_LAUNCH reset_sync of the RD registers asynchronously and is released through it
set_max_delay -ignore_clock_latency $clk_ref_period -from [get_clocks PCLK] -to [get_clocks RCLK_LAUNCH]
# released through the synchronizer, so no hold check
set_false_path -hold -from [get_clocks PCLK] -to [get_clocks RCLK_LAUNCH]
