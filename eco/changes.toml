# Patterns are regular expressions searched in the base layout's instance and net names, with the DEF's escapes
# removed, around each connected group of used spare cells

[rotation_skip]
match = ['\.rot_skip_q\b', '\.rot_mag_low_zero$']

[overflow_flag]
match = ['\.ovf_(re|im)_q\b', '^status_read_strobe$', '^u_regs\.cross_rdata\[5\]']
