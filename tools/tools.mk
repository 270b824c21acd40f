# tool names (owned by the synthesis and constraints work)
