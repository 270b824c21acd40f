# protocol model targets (owned by the model work)
