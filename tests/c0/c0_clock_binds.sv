// every macro clock pin with its own port's enable

bind fakeregfile_64x64 c0_clock_pin_count #(.MACRO("fakeregfile_64x64"), .PIN("rclk")) u_rclk_count (
  .pin    (rclk),
  .enable (ren_in),
  .write  (1'b0)
);

bind fakeregfile_64x64 c0_clock_pin_count #(.MACRO("fakeregfile_64x64"), .PIN("wclk")) u_wclk_count (
  .pin    (wclk),
  .enable (wen_in),
  .write  (1'b1)
);

bind fakeregfile_128x64 c0_clock_pin_count #(.MACRO("fakeregfile_128x64"), .PIN("rclk")) u_rclk_count (
  .pin    (rclk),
  .enable (ren_in),
  .write  (1'b0)
);

bind fakeregfile_128x64 c0_clock_pin_count #(.MACRO("fakeregfile_128x64"), .PIN("wclk")) u_wclk_count (
  .pin    (wclk),
  .enable (wen_in),
  .write  (1'b1)
);

bind fakeram7_256x34 c0_clock_pin_count #(.MACRO("fakeram7_256x34"), .PIN("clk")) u_clk_count (
  .pin    (clk),
  .enable (ce_in),
  .write  (we_in)
);

bind fakeram7_256x32 c0_clock_pin_count #(.MACRO("fakeram7_256x32"), .PIN("clk")) u_clk_count (
  .pin    (clk),
  .enable (ce_in),
  .write  (we_in)
);

bind fakeram7_64x256 c0_clock_pin_count #(.MACRO("fakeram7_64x256"), .PIN("clk")) u_clk_count (
  .pin    (clk),
  .enable (ce_in),
  .write  (we_in)
);
