# Top timing configuration
