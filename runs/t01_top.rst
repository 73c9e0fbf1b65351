Top placement and first routing
===============================

Run ``t01``, commit ``411a37c``, ``make place-top`` and then ``make gds-top``
with 4 threads, on the slice views of the time (first a stand-in abstract of
97 x 256 um, then the routed slice at 97.47 x 228.69 um). Figures on the
stand-in are estimates.

.. image:: images/top_route_first.png
   :alt: first routed top, eight slices under the north strip
   :width: 600

Placement
---------

On the stand-in slice the placed top had WNS -23.9 ps and TNS -44.3 ps at SS,
all in the intake (``drop_count[31]``, ``fab_ready``, ``desc_count[31]``). On
the real views the only placed miss was the credit return from the east spine
into ``fab_ready`` (-30.3 ps), within the goal of -50 ps; repair closed it.
The M7 bands hold 4,416 of 13,234 tracks (33.4%), one band over each slice, and
no M7 strap lies in them.

Routing and the first sign-off figures
--------------------------------------

With 8 um channels the outline was 846.99 x 251.10 um (3.37:1). The router
left no violation, but global routing ended with 318 gcell edges over the
router's reserve, in the north strip and at the channel mouths, and the
sign-off's timing (``--only slack,electrical``) read:

=================== ================================================ =========================================================
Corner              Setup                                            Hold
=================== ================================================ =========================================================
func SS             -177.7 ps, ``cpy_ready[13]`` to                  -59.1 ps, ``u_slice_6/ctl_rdata[19]`` to
                    ``u_slice_6/cpy_ready[1]`` (18 endpoints)        ``g_half[1].u_spine.answer_data[19]`` (69 endpoints)
func TT             +19.5 ps                                         -46.7 ps
func FF             +130.0 ps                                        -38.9 ps
=================== ================================================ =========================================================

Diagnosis: the top's own registers were balanced against the slice view's
longest clock path (344 ps) instead of the slice's mean arrival (263 ps at
SS), so they came about 70 ps late against the slices' registers. That cost
hold on slice-to-top paths and, through the port budgets, which count from the
top's own mean arrival, setup on the copy-ready inputs. The fix is in run
``t02``.
