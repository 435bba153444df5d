Metal-only ECO patches
======================

A patch names the spare cell pins and the nets that a metal-only change
connects. ``make metal-eco ECO_PATCH=flow/eco/NAME.eco`` applies it with
``flow/metal_eco.tcl`` to the routed database of the release 1.3 base and
writes the changed layout, its extraction, timing reports and hand-off views
to ``build/eco``. The base is rebuilt first by ``make base`` from the sources
of the release commit, in ``build/base/src`` with its flow folder
``build/base/src/build/flow``, because the working tree's RTL is that of the
next release. ``make metal-eco`` stops when a file of the base is missing or
its DEF and GDS do not match the committed digest.

A patch is plain text with one change a line, applied in order. Words are
separated by blanks, and ``#`` starts a comment.

=============================== =============================================
line                            effect
=============================== =============================================
``net NAME``                    creates the net NAME, with no pins
``connect INSTANCE PIN NET``    takes the pin off its net and connects it to
                                NET, which must exist or be created above
=============================== =============================================

An input of a spare cell leaves its tie net, and an output of a spare cell
starts unconnected. A load pin of the design can also be moved to a new net,
which is how a spare buffer takes over part of a net. The stage fails when a
named instance, pin or net is missing, when an output is connected to a net
that already has a driver, when a touched net ends with other than one driver
or with no load, and when the change adds, removes or resizes a cell or
leaves an antenna violation.

Only the nets whose pins change lose their wires and are routed again. Every
other wire, cell and fill cell of the base is kept, so the base layers stay
unchanged. The sign-off configuration ``signoff/lva-eco.toml`` holds the
result to the base.

``rehearsal.eco`` is a function-neutral change that exercises the stage: one
spare buffer is put into a net of a control unit with several nanoseconds of
setup slack.
