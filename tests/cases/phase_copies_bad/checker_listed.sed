# Checker list with the second copy added
s/^    \.COPIES (1)$/    .COPIES (2)/
s/^    \.phase_copy ({core_phase})$/    .phase_copy ({core_phase, core_phase_west})/
