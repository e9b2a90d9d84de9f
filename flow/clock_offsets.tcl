set offsets {}
