# Ingest out-of-context clock targets (MHz)
ctx.addClock("core_clk", 111.11)
ctx.addClock("sys_clk", 200)
