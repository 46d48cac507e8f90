ctx.addClock("clk_sys", 160)
