include = "signoff/memmingen_et_compact.limits.toml"   # every limit and goal of release 3.0

# GOALS OF THE DENSE DERIVATIVE
[[goal]]
figure = "die_area_um2"            # the same notch, west arm 78.948 um: 188.568 x 109.62 um box, 20 steps of 0.432 um under release 3.0
max = 20671.0
