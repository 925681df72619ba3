Board load and pad views
========================

Board load
----------

The constraints set 5 pF on every output, and the sign-off configuration excused the uplink
output pads from their own capacitance limit::

    [[timing.macro_pin]]
    name = ["u_pad_e*_ul_*/pad"]
    reason = "the board's 5 pF exceeds the output pad's 2.1 pF limit, and its tables reach 15 pF"

The 5 pF had no source in the requirements. The kit's Liberty gives ``sg13g2_IOPadOut16mA``
2.095 pF at the slow corner (6.50 pF at fast), and the stronger ``sg13g2_IOPadOut30mA`` 2.63 pF,
so no output pad of the kit is specified for 5 pF at the slow corner. The load is now the one the
chosen pad is specified for: 2.0 pF on every output in both modes (``set_load`` in both
constraint files and ``load_ff`` in the sign-off configuration), and the exemption is gone. The
integration notes state that the board must hold each uplink line within that load.

The lighter load moves the uplink's pad edges earlier, and at 2 pF the earlier layout's output
hold at the fast corner was -0.40 ns instead of -0.18 ns; the record "Uplink output hold" gives
the fix.

Pad Liberty
-----------

The flow read the pad cells' timing from the flow's platform copy of the kit's I/O Liberty, and
sign-off reads the kit's own files. The two differ in more than their ``dont_use`` and
``dont_touch`` attributes (111 differing lines at each corner, among them a 2 x 2 delay template
that only the kit's file has). ``flow/config.mk`` now reads the kit's files at every corner, with
the platform's pad abstracts and layouts as before; the flow's log shows them read::

    read_liberty -corner slow /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty -corner fast /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
