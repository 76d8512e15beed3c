# STATUS bit 1 shows the phased copy while the core is in reset
s/xfer_core_overflow & core_available, core_available/xfer_core_overflow, core_available/
