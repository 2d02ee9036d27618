s#: owed_live ? m2_owed : vtime;#: m2_owed;#
