"""Reference model of the fingerprint engine."""
