..
   =============================================================================
   index.rst : Mussel-HPT documents
   =============================================================================

=====================
Mussel-HPT Documents
=====================

Mussel-HPT is the hashed-page-table translation prefetcher of one server CPU
core, a flat ASAP7 block at 1.0 GHz. Its documents are:

* `Specification <specification.rst>`_, the design with its pipeline,
  memories, hash, invalidation ordering, BIST, clocks, resets, budgets,
  floorplan, power, test and protocol models.
* `Interface <interface.rst>`_, the ports, formats, registers and handshakes,
  and the outcome wherever requests can meet on one resource. It is written to
  verify from.
* `Integration notes <integration.rst>`_, the pin order, reset and test-clock
  rules, and the hand-off views.
* `Design review <design_review.rst>`_, the review findings with their fixes
  and the runs that cover them.
* `Release 1.0 notes <release_1.0.rst>`_, what release 1.0 contains, its
  sign-off result, open items and the checksums of its views.
* `Lock-retry limit ECO <eco_retry_limit.rst>`_, the plan of the functional
  ECO of release 1.1: logic and netlist change, scan, placement and routing,
  sign-off and its targets.
* `Release 1.1 notes <release_1.1.rst>`_, what release 1.1 adds, its
  sign-off result, open items and the checksums of its views.
* `Release 1.2 notes <release_1.2.rst>`_, the RTL faults that release 1.2
  mends, its implementation from the merged RTL, its sign-off state and
  open items.
