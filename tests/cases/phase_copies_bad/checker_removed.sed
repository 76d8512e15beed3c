# Checker list of two with the original removed
s/^    \.COPIES (2)$/    .COPIES (1)/
s/^    \.phase_copy ({core_phase, core_phase_west})$/    .phase_copy ({core_phase_west})/
