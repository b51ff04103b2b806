Run 012: hand-off views that time as the sign-off does
=====================================================

The hand-off views of releases 1.0 to 3.0 timed the block up to 7.7 ps worse in setup than its
sign-off, and some hold figures up to 1.5 ps better. This revision changes no design. It replaces
the views' parasitics, reads the flow's final report with them, lets the hand-off check compare its
figures with the sign-off's, holds the pins facing the converter in CI and repeats the chip-level
trials with the compact L.

Cause
-----

We timed each sign-off run's own database twice in OpenROAD, once with the sign-off's SPEF and once
with the flow's (``make parasitics-compare``, ``flow/parasitics_compare.tcl`` and ``.py``), in the
func and shift modes at SS and the func mode at FF. On release 3.0 the worst setup falls from +42.39
to +34.77 ps with the flow's file, and the worst hold at FF rises from +12.60 to +13.61 ps. The
constraints are not the cause. Timed with the sign-off's SPEF, the views' frozen func constraints give
+42.39 ps, the same as the released constraints sourced afresh.

The flow's extraction carries more capacitance on nearly every net. Summed over the 30,553 nets of
release 3.0, the flow's SPEF has 1.0906 times the sign-off's capacitance (the median net 1.157 times)
and 0.9823 times its resistance, so both count the vias. The flow's worst setup path, timed with each
file (sign-off / flow), shows the data side slowed where the clock side stays even::

    path setup_flow: slack +43.31 ps with the sign-off's parasitics, +34.77 ps with the flow's
      driver                         net               cell ps        net C fF     R ohm
      u_lms.mac_b_q[0]$_DFF_P_/QN    u_lms._00970_     123.94/126.77  2.75/3.39    1305.58/1276.64
      u_lms._08584_/Y                u_lms._04443_      67.81/68.93   0.18/0.22     154.94/151.50
      u_lms._08605_/CON              u_lms._04465_      70.77/72.01   0.53/0.64     313.30/304.84

The two files come from different engines. The sign-off extracts with OpenROAD from the kit's rules
and the platform's via resistances. The layout tool's own extraction reads the same rules file
differently, and none of its settings brings it to the sign-off's reading (``tools/README.rst``,
Hand-off extraction). Both corners use one extraction in both flows, because the kit has one set of
rules, so corner handling plays no part.

The hold difference at the input ports has the same cause. The worst input hold of release 3.0 runs
from ``s_axi_wdata[29]`` into the bridge, and the flow's file puts 19% more capacitance on the port's
net, which delays the data by 1.8 ps while the clock path barely moves::

    path input_hold_signoff: slack +12.60 ps with the sign-off's parasitics, +14.36 ps with the flow's
      s_axi_wdata[29]    s_axi_wdata[29]    8.73/9.77     4.72/5.60 fF
      input121/Y         net121            16.33/17.02    0.59/0.64 fF
      hold7532/Y         net4860           12.02/12.11    0.11/0.13 fF

So the flow reads setup pessimistically and hold on the inputs optimistically, both from the same
extra capacitance.
