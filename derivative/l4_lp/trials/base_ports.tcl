# Every lever off, with the release's hold settings
