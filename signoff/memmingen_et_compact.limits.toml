include = "signoff/memmingen_et_eco1.limits.toml"   # every limit and goal of release 1.1

# GOALS OF THE COMPACT DERIVATIVE
[[goal]]
figure = "die_area_um2"            # the same notch, west arm 22.032 um narrower: 197.208 x 109.62 um box, 90% of release 1.1's
max = 21618.0
