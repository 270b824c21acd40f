# physical flow targets (owned by the flow work)
