# Release 1.4 is laid out afresh from its RTL, so the spare step has no edit.
