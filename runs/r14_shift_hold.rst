Hold of the register port's crossings in shift mode (r14)
=========================================================

Run r14 was the first ``make signoff`` from a clean clone of commit
9dd87cf, with the row handover, the new bench tests and the ECO stage. It
was stopped after the timing checks, because ``slack`` failed.

::

   PASS  rebuilt      7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  slack        38 of 39 items passed
           fail hold/shift/FF: -0.009933 ns (at least 0), u_csr.request$_DFFE_PP_/QN to
           u_csr_core.u_request_sync.first$_SDFF_PP0_/D; 6 of 24721 endpoints miss, by 0.0246 ns in all

In shift mode ``core_clk`` and ``reg_clk`` come from one source and the
register port's crossings are timed for hold between them. The flow times
the layout with the functional constraints, which cut that hold as
asynchronous, so these paths never had hold repair and passed in r10 to r13
by their clock trees' balance alone (+3.2 ps in r12). The flow now lifts
that exception while it repairs, in the same file that frees ``scan_en``
for the shift paths. Hold repair then treated 1,039 endpoints instead of
502 and added 3,011 buffers instead of 2,089, and the routed layout passed
``slack`` with 39 of 39 items (``--only slack``): worst hold +7.1 ps, setup
+123.8 ps at SS. The mutant check, run apart on the same commit, caught 25
of 30.
