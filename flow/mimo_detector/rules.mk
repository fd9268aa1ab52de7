# mimo_detector flow targets
