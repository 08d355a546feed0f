..
   ============================================================================
   index.rst
   Contents of the fetch unit documents
   ============================================================================

================
Restharrow-IFU
================

Restharrow-IFU is the trace-building instruction fetch unit of a
binary-translating server core. It turns redirects into 32-byte windows of a
variable-length guest ISA, marks their instruction boundaries and delivers
them to the translator as traces, one window a cycle. It is implemented flat in
ASAP7 at 770 MHz and raised to 800 MHz by a timing ECO. Its documents are
listed below.

* `Restharrow-IFU specification <specification.rst>`_ gives the function,
  units, pipeline, memories, floorplan, clocking, resets, scan and budgets.
* `Restharrow-IFU interface <interface.rst>`_ gives the ports, registers and
  transfer rules, in enough detail to verify from.
* `Restharrow-IFU guest instruction lengths <isa_length.rst>`_ gives the length
  rules of the predecoders.
* `Restharrow-IFU design review <design_review.rst>`_ lists the reviewed faults
  of the plan, their fixes and the tests that cover them.
* `Restharrow-IFU integration notes <integration.rst>`_ give what the core must
  provide and do at the ports.
