# Clock tree stage, not written yet
