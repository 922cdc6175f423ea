# ECO stage on the routed base database, not written yet
