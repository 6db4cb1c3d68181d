Kangasala-UOC documents
=======================

Kangasala-UOC is the decoded micro-op cache of the core: 1,024 lines of up to eight micro-ops in four bank partitions, closed on ASAP7 at 800 MHz (release 1.2) and at 937.5 MHz (release 2.1) from one RTL. These are its design documents.

=============================================  ==============================================================
Document                                       Contents
=============================================  ==============================================================
`Specification <specification.rst>`_           how the cache works, both pipelines, resets, floorplan, clocking, sizes and margins
`Interface <interface.rst>`_                   ports, formats, APB registers and the outcome where requests meet
`Protocol models <protocol.rst>`_              the model-checked ordering rules of invalidation and line build
`Design review <design_review.rst>`_           findings of the plan's review, their fixes and the tests that cover them
`Integration notes <integration.rst>`_         the hand-off set, clocks, resets, pins, power, scan, the neighbours' duties and flat timing
`Release 1.0 <release.rst>`_                   what release 1.0 holds, its figures from the release run, and what is open
`Release 1.1 <release_1_1.rst>`_               the functional ECO of release 1.1, its figures, what it changed against release 1.0, and what is open
`Release 1.1.1 <release_1_1_1.rst>`_           release 1.1 signed off at both levels, the top's frozen start, the bench's fill-window check on every response, and what is open
`Release 2.0 <release_2_0.rst>`_               the 937.5 MHz speed grade: what is new, its hand-off set with the spare lists, its figures, and what is open
`Releases 1.2 and 2.1 <release_1_2.rst>`_      both speed grades from one RTL that mends five faults of the line builder and the APB crossing: what changed at the ports, the hand-off sets, figures, and what is open
=============================================  ==============================================================
