Timing models against flat timing
=================================

``flow/views_check.tcl`` (``make views-check``) compares each port's worst
setup and hold slack through the hand-off timing model with flat timing of
the block's netlist and SPEF, at SS, TT and FF, each side in a session of its
own. It fails where the model is more than 5 ps more optimistic than flat
timing, or where a port is timed on one side only. The causes are given in
Integration notes (Timing models against flat timing).

views-1: release 1.0's views
----------------------------

The check as committed with this record, run on the views of clean-6
(release 1.0, 3547ba4) with
``BUILD=<folder with clean-6's views> openroad -threads 2
flow/views_check.tcl``, 2 threads a session, 6 min 13 s. It fails: 59 port
slacks at SS, 50 at TT and 47 at FF are optimistic by more than 5 ps, of 496
compared at each corner. Untimed on both sides are ``scan_in[0]``,
``scan_in[1]`` and ``scan_out[0]``, whose paths cross between the clocks,
``test_mode`` and ``scan_en`` under case analysis, and the request bits that
the netlist leaves unconnected. Excerpt of ``views/check/report.txt``::

    SS (model SS): setup at inputs, most optimistic: none
    SS (model SS): setup at inputs, most pessimistic 20.78 ps at rst_ing_n (flat 2162.52, model 2141.74)
    SS (model SS): setup at outputs, most optimistic 61.20 ps at scan_out[7] (flat 507.06, model 568.26)
    SS (model SS): hold at inputs, most optimistic 11.03 ps at ing_valid (flat -36.83, model -25.80)
    SS (model SS): hold at outputs, most optimistic 93.71 ps at req_ready (flat 546.39, model 640.10)
    SS (model SS): hold at outputs, most pessimistic 51.09 ps at scan_out[7] (flat 721.39, model 670.30)
    TT (model TT): setup at outputs, most optimistic 64.19 ps at scan_out[7] (flat 645.52, model 709.71)
    TT (model TT): hold at inputs, most optimistic 7.24 ps at ing_valid (flat -36.75, model -29.51)
    TT (model TT): hold at outputs, most optimistic 63.53 ps at req_ready (flat 403.42, model 466.95)
    FF (model FF): setup at inputs, most pessimistic 9.13 ps at rst_ing_n (flat 2117.64, model 2108.51)
    FF (model FF): setup at outputs, most optimistic 65.81 ps at scan_out[7] (flat 723.86, model 789.67)
    FF (model FF): hold at inputs, most optimistic 5.34 ps at ing_valid (flat -39.16, model -33.82)
    FF (model FF): hold at outputs, most optimistic 47.85 ps at res_valid (flat 327.67, model 375.52)
    FF: 496 slacks compared, 47 with the model optimistic by more than 5.0 ps or timed on one side only

At FF the 47 are the hold of 36 ``res_data`` bits, ``req_ready``,
``res_valid``, ``ing_ready``, one scan output and ``ing_valid``, and the
setup of six scan outputs.

Paths read on the two sides at SS (``report_checks`` on the same
constraints):

- ``req_ready``, earliest: flat from ``u_seq/pending_valid`` through one
  AND2 and the port buffer, 546.4 ps after the clock edge; the model's one
  arc gives 640.1 ps, its latest path.
- ``scan_out[7]``, latest: flat from the spare flop ``spare_r12c00_sdfh``
  (the last of chain 7) through ``scan_out_buffer7`` at (16.2, 160.4) um to
  the pin at (267.3, 80.9) um: 44.9 fF on the buffer, 231.8 ps of wire and
  737.9 ps of slew at the pin, 742.9 ps in all; the model gives 681.7 ps.

views-1b: the broken copy
-------------------------

The same check with ``VIEWS_CHECK_CORNERS=FF VIEWS_CHECK_SWAP=FF=SS``
(``make views-check-bad``): flat FF timing against the SS model, whose
clock-to-output is the slow one. It fails with 142 optimistic slacks, and the
worst hold at the outputs grows from 47.85 ps to 321.97 ps::

    FF (model SS): hold at outputs, most optimistic 321.97 ps at res_valid (flat 327.67, model 649.64)
    FF (model SS): setup at outputs, most pessimistic 273.67 ps at res_valid (flat 861.16, model 587.49)
    FF: 496 slacks compared, 142 with the model optimistic by more than 5.0 ps or timed on one side only

The check fails on the release's own views as well, so this copy shows only
that its figures follow a broken model, not that its verdict separates the
two.

views-2: models with early and late arcs
----------------------------------------

The models were written anew by ``flow/views.tcl`` and
``flow/views_lib.py`` at a30525b from the netlists and SPEF files of clean-8
(694e412), once by the model sessions alone and once inside ``make -j4
signoff`` on a copy of clean-8's build with the sign-off command replaced by
``echo`` (plumb-1, Clean runs). Both gave the same files byte for byte.
Each corner took about 5 minutes: ``write_timing_model`` for the clock pins
and area, then seven sessions of one thread, four at a time, one per point of
the sweep. ``flow/views_check.tcl`` at a30525b then passed on all three
levels. The most pessimistic model slacks against flat timing, in ps (no
model slack was optimistic by more than 0.08 ps):

===========  ======  ======================  ======================  ======
Level        Corner  Hold, inputs            Setup, inputs           Slacks
===========  ======  ======================  ======================  ======
gre          SS      13.70 ``ing_valid``     1.05 ``rst_ing_n``      496
gre          TT      8.74 ``ing_valid``      1.04 ``rst_ing_n``      496
gre          FF      5.94 ``ing_valid``      1.18 ``rst_ing_n``      496
gre_respin   SS      13.70 ``ing_valid``     1.05 ``rst_ing_n``      498
gre_respin   TT      8.74 ``ing_valid``      1.04 ``rst_ing_n``      498
gre_respin   FF      5.94 ``ing_valid``      1.18 ``rst_ing_n``      498
gre_compact  SS      16.24 ``req_data[63]``  0.74 ``ing_data[127]``  496
gre_compact  TT      9.78 ``req_data[63]``   0.73 ``ing_data[127]``  496
gre_compact  FF      6.12 ``req_data[63]``   0.67 ``req_data[63]``   496
===========  ======  ======================  ======================  ======

At the outputs the two sides agree within 0.08 ps at every corner, with
``scan_out[7]`` among them: flat setup slack 507.06 ps at SS, model 507.06
ps, against 568.26 ps in views-1. The respin times two more slacks, those of
``res_data[63]``, which carries its low-energy status. Excerpt of the
base's ``views/check/report.txt``::

    SS (model SS): setup at outputs, most pessimistic 0.03 ps at ing_ready (flat 1699.96, model 1699.93)
    SS (model SS): hold at inputs, most pessimistic 13.70 ps at ing_valid (flat -36.83, model -50.53)
    SS (model SS): hold at outputs, most pessimistic 0.02 ps at ing_ready (flat 294.92, model 294.90)
    SS: 496 slacks compared, 0 with the model optimistic by more than 5.0 ps or timed on one side only
    FF: 496 slacks compared, 0 with the model optimistic by more than 5.0 ps or timed on one side only

The pessimism at the inputs comes from the early load. For min analysis an
input presents only its receivers' pins (0.36 fF at ``ing_valid``, whose
net carries 3.0 fF of wire to a hold buffer 14 um inside), so the driver's
delay into it comes out shorter than into the real RC net. Any lumped load
between the two ends would depend on the driver, and a larger one could turn
optimistic, so the lower bound stays.

The broken copy, flat FF timing against the SS models, fails on the base
with 153 optimistic slacks, where the real models pass with none::

    FF (model SS): setup at inputs, most optimistic 135.54 ps at rst_n (flat 1468.16, model 1603.70)
    FF (model SS): hold at outputs, most optimistic 231.18 ps at res_valid (flat 327.67, model 558.85)
    FF: 496 slacks compared, 153 with the model optimistic by more than 5.0 ps or timed on one side only

Not checked: the models were not read at a level above, and clean-9 is to
write and check them again from its own netlists.

views-3: the models of release 1.2
----------------------------------

``make -j6 signoff`` of clean-9 at 99b135a (Clean runs) wrote the models of
the three levels from their own netlists and SPEF files, each level's
``views`` session under a 10 GB share of the memory pool, and ran each
level's ``views-check`` and its broken copy. The models of ``gre`` and
``gre_respin`` are equal byte for byte to views-2's (plumb-1's build). The
``write_timing_model`` files that they start from
(``views/model/gre_CORNER_base.lib``) of the base hold the same lines as
plumb-1's, eight of them in another order (``diff`` of the files, and
``cmp`` of the sorted files); the libraries made from them are the same. The derivative's models are new, since its
layout now carries the scan-port stitch of compact-5. The most pessimistic
model slacks against flat timing, in ps, as each level's
``logs/views_check.log`` gives them (no model slack was optimistic by more
than 0.08 ps):

===========  ======  ======================  ======================  ======
Level        Corner  Hold, inputs            Setup, inputs           Slacks
===========  ======  ======================  ======================  ======
gre          SS      13.70 ``ing_valid``     1.05 ``rst_ing_n``      496
gre          TT      8.74 ``ing_valid``      1.04 ``rst_ing_n``      496
gre          FF      5.94 ``ing_valid``      1.18 ``rst_ing_n``      496
gre_respin   SS      13.70 ``ing_valid``     1.05 ``rst_ing_n``      498
gre_respin   TT      8.74 ``ing_valid``      1.04 ``rst_ing_n``      498
gre_respin   FF      5.94 ``ing_valid``      1.18 ``rst_ing_n``      498
gre_compact  SS      12.01 ``ing_valid``     0.74 ``ing_data[127]``  496
gre_compact  TT      7.69 ``ing_valid``      0.73 ``ing_data[127]``  496
gre_compact  FF      5.33 ``ing_valid``      0.68 ``rst_ing_n``      496
===========  ======  ======================  ======================  ======

The derivative's worst input hold pessimism fell from 16.24 ps
(``req_data[63]``, views-2 on compact-3) to 12.01 ps, and its scan inputs
no longer lead the list. The broken copies failed with 153 (``gre``),
154 (``gre_respin``) and 189 (``gre_compact``) optimistic slacks.

The broken copy writes its files into the same ``views/check`` folder as
the real check, so after ``make signoff`` that folder's ``report.txt``
holds the broken copy's report and the real figures stand only in
``logs/views_check.log``. Since e59b26e the broken copy writes into
``views/check_bad`` (``VIEWS_CHECK_DIR``); release 1.2 has the old
behaviour.

Not checked: the models were not read at a level above.
