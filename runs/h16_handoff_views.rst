h16: hand-off views of run p16
==============================

``make handoff-readback HANDOFF_THREADS=8`` built every hand-off view from run p16's final
database (release 1.2 rebuilt from an empty build folder), in p16's checkout and build folder
at commit bac265b, and read each back once. It took 605 s and passed all 65 checks::

    PASS liberty_slow: model slack within 50.0 ps of the block's without derates, worst 43.4 ps at m_axis_sl_tdata[58]
    PASS liberty_fast: model slack within 50.0 ps of the block's without derates, worst 19.9 ps at m_axis_sl_tdata[46]
    Read-back: 65 checks passed, 0 failed
    PASS handoff-readback

Its ``figures.rst`` equals h15's (runs/h15_handoff_views.rst) in every view size, pin
position, clock insertion delay and port slack. Only the build times of the views differ (up to
127 s in h15 at three threads, up to 101 s here at eight), so the h15 record stands for
both and is not repeated here.
