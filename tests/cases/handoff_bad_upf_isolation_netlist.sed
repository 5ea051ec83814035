# The OR clamps enabled by a low isolation signal
s/-isolation_sense high/-isolation_sense low/
