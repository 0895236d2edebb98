..
   ==========================================================================
   tool_presence.rst : tool check behind the make include
   ==========================================================================

=====================
Tool presence check
=====================

1 Cause
=======

The CI script listed the synthesis, layout, simulation and equivalence
tools' commands by name before it called make, and the README named the
equivalence tool in its targets table. Only ``tools/`` is to name them, so
that a change of tools touches that folder alone.

2 Fix
=====

``make tools-check``, defined in ``tools/tools.mk`` (commit f14786f),
checks every command that the make files call, taken from the include's own
command variables, with the sign-off command, OpenROAD, KLayout, Verilator,
Python, Perl, md5sum and cmp, and the ASAP7 platform under ``FLOW_HOME``.
``.ci/run`` calls it and names no tool, and the README's equivalence row
says equivalence check.

3 Results
=========

.. code-block:: text

   tools-check PASS  12 commands and the ASAP7 platform

With one tool taken off ``PATH`` the check prints ``missing command:``
with its name and fails, and ``.ci/run`` ends ``0 passed, 1 failed``. A
search of the repository outside ``tools/`` and ``.git`` for the four
tools' names finds nothing.
