# The router's repairs also buffer nets into and over hardened blocks against their neighbours'
# switching, which no limit of the specification or of sign-off asks for: at the top that put about
# 11,600 buffers on the global routes, most on the short nets between abutting slices and on the
# slices' inputs. Slew, capacitance and length are still repaired to their limits.
set_signoff_parts -noise_cures 0
