==========
Run table
==========

Each row is one run that decided something, with its record beside this
table. Placement figures are at SS with ideal clocks, 5% OCV and 28 ps of
setup uncertainty. Global-route figures come from the same session's
estimate on the global routes. A figure that was not measured is marked so.

=====  ==========  ======  ===============  ===============  =================  =========  ========  =====  ==========  ==============================================
Run    Date        Level   Stage reached    WNS ps           TNS ps             Hold ps    Overflow  DRC    Cell area   Note
                                                                                                              um2
=====  ==========  ======  ===============  ===============  =================  =========  ========  =====  ==========  ==============================================
001    2026-12-20  top     global route     -416.5 placed    -152,522.6 placed  not run    87,108    not    6,159.3     committed flow, 26,762 repair buffers
                                                                                                     run
002    2026-12-20  top     global route     +78.8 placed,    0 placed,          not run    6,679     not    6,410.7     M6 and M7 estimates, strong repeaters,
                                            -156.4 at        -15,773.7 at                            run                setup repair without buffers, scan stitched
                                            global route     global route
=====  ==========  ======  ===============  ===============  =================  =========  ========  =====  ==========  ==============================================
