# det_tile flow targets
