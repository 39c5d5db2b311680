"""Case helpers."""


class CaseFailure(AssertionError):
    pass


def _show(value):
    if isinstance(value, bool) or not isinstance(value, int):
        return repr(value)
    return hex(value)


def expect(what, actual, expected):
    if actual != expected:
        if isinstance(actual, (list, tuple)) and isinstance(expected, (list, tuple)):
            for index, (left, right) in enumerate(zip(actual, expected)):
                if left != right:
                    raise CaseFailure(f"{what}[{index}]: got {left!r}, expected {right!r}")
            raise CaseFailure(f"{what}: got {len(actual)} items, expected {len(expected)}")
        raise CaseFailure(f"{what}: got {_show(actual)}, expected {_show(expected)}")


def expect_raises(what, error, function, *arguments, **options):
    try:
        function(*arguments, **options)
    except error:
        return
    raise CaseFailure(f"{what}: no {error.__name__} raised")
