# Clock periods

# core_clk, pixel_clk and bus_clk in ps, for each block; the block's specification derives them
set periods {
  imgpipe      {975 990 700}
  imgpipe_mini {440 480 520}
}
