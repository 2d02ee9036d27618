s#: owed_live ? m2_owed : vtime;#: vtime;#
