s#(finish_write | scrub_commit)#finish_write#
