# STATUS bit 1 held at 0
s/xfer_core_overflow & core_available, core_available/1'b0, core_available/
