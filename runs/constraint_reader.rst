..
   ==========================================================================
   constraint_reader.rst : every mode's constraints through one reader
   ==========================================================================

==============================
Constraint reader and test modes
==============================

1 Cause
=======

The flow reads each SDC through a reader that counts object queries that
find nothing. It tried each pattern of a query alone, with the query's
filter, so the test constraints' query of a group's scan inputs and
outputs, filtered to the inputs, reported the outputs as unmatched:

.. code-block:: text

   FLOW-FAIL: constraint matches nothing: get_ports scan_out[0]
   FLOW-FAIL: constraint matches nothing: get_ports scan_out[1]

The scan-hold stage and the shift drop check had therefore read the
capture and shift constraints with a plain read, which checks nothing.

2 Fix
=====

Each pattern must now name an object without the filter, and the whole
query, filter included, must find at least one (commit d8ff0a6). The
scan-hold stage reads the capture constraints through the reader, and
``make constraints-check``, part of ``make ci-place`` in CI, reads each of
the four modes in a session of its own on the placed layout.

3 Results
=========

Table 1 gives the check on run 22's placed layout and on a faulty SDC.

.. table:: Table 1. Constraint check

   =============================================  ==============================================
   Input                                          Result
   =============================================  ==============================================
   func, shift, capture, bist                     PASS, 2, 6, 6 and 2 clocks
   tests/cases/unmatched_queries.sdc              FAIL, both faulty queries named
   =============================================  ==============================================

.. code-block:: text

   check constraints_unmatched_queries FAIL  log in build/layout/constraints_unmatched_queries.log
   FLOW-FAIL: constraint matches nothing: get_ports hdr_in_dta*
   FLOW-FAIL: constraint matches nothing: get_ports -filter {direction == input} {scan_out[0]}
