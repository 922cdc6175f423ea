# Routing stage, not written yet
